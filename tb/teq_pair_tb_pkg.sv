package teq_pair_tb_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  typedef enum int {BUS_NONE, BUS_WAIT, BUS_ERR2} bus_state_e;
  typedef enum int {VALID_ALWAYS, VALID_RANDOM, VALID_NONE} valid_mode_e;
  typedef enum int {DATA_RANDOM, DATA_CHANNEL, DATA_ZERO, DATA_LARGE} data_mode_e;

  typedef struct {
    bit valid;
    bit [23:0] data;
    bit [19:0] ref_data;
    bit start;
  } drive_t;

  class bus_request;
    bit [7:0] addr;
    bit write;
    bit [2:0] size = 3'd2;
    bit [1:0] trans = 2'b10;
    bit [31:0] wdata;
    longint target = 0;
    longint not_before = 0;
    int stall = 0;
    bit overlap = 0;
    bit no_gap = 0;
    bit accepted = 0;
    longint accept_edge = 0;
    bit done = 0;
    bit lost = 0;
    bit err = 0;
    bit [31:0] rdata = 0;
  endclass

  function automatic longint unsigned next_random(ref longint unsigned state);
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int pick(ref longint unsigned state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

endpackage
