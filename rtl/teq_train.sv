module teq_train
  import teq_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,

  // pairs entering the pipeline
  input  logic in_valid,
  input  logic strobe,
  output logic sum_valid,
  output logic grad_shift,

  // settings and control
  input  logic train,
  input  logic ctrl_write,
  input  logic train_start,
  input  logic [BLOCK_LEN_WIDTH-1:0] block_len,
  input  logic [STEP_WIDTH-1:0] step,
  input  logic [ENERGY_WIDTH-1:0] conv_thresh,
  output logic train_clear,

  // status
  output logic running,
  output logic converged,
  output logic [ENERGY_WIDTH-1:0] err_energy,
  output logic [COUNT_WIDTH-1:0] block_count,

  // energy
  input  logic [1:0][ERROR_WIDTH-1:0] error,

  // block-end enables for each slice group
  output logic [GROUPS-1:0] acc_first,
  output logic [GROUPS-1:0] acc_last,
  output logic [GROUPS-1:0] update,
  output logic [GROUPS-1:0][STEP_WIDTH-1:0] update_step
);

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    BLOCK,
    STOP
  } state_t;

  localparam int SQUARE_WIDTH = 2 * ERROR_WIDTH;
  localparam int FILL_WIDTH = $clog2(FILL_PAIRS + 1);

  state_t state;
  state_t state_next;
  logic [FILL_WIDTH-1:0] fill;
  logic [BLOCK_LEN_WIDTH-2:0] count;
  logic [BLOCK_LEN_WIDTH-1:0] count_next;
  logic pair_counted;
  logic pair_first;
  logic pair_last;
  logic pending;
  logic converging;
  logic [SQUARE_WIDTH-1:0] square_total;
  logic [ENERGY_WIDTH-1:0] energy;
  logic [ENERGY_WIDTH-1:0] energy_next;

  // valid and block flags, indexed by the edge that loads them
  logic [6:2] valid_at;
  logic [7:3] first_at;
  logic [9:3] last_at;

  // pair decisions at HIST
  assign count_next = BLOCK_LEN_WIDTH'(count) + 1'b1;
  assign pair_counted = valid_at[2] && train
                        && (state == BLOCK || (state == ARMED && fill == FILL_WIDTH'(FILL_PAIRS) && strobe));
  assign pair_first = pair_counted && count == '0;
  assign pair_last = pair_counted && count_next == block_len;

  // an update that is still on its way to the taps after this cycle
  assign pending = |last_at[8:3];

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        state_next = IDLE;
      end
      ARMED: begin
        if (!train) begin
          state_next = pending ? STOP : IDLE;
        end else if (pair_counted) begin
          state_next = BLOCK;
        end
      end
      BLOCK: begin
        if (!train) begin
          state_next = pending ? STOP : IDLE;
        end
      end
      STOP: begin
        if (!pending) begin
          state_next = train ? ARMED : IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (train_start && state_next == IDLE) begin
      state_next = ARMED;
    end
  end

  // RUNNING also enables the training clock gate, so it is a register of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      running <= 1'b0;
    end else begin
      state <= state_next;
      running <= state_next != IDLE;
    end
  end

  // fill and block counters
  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE) begin
      fill <= '0;
    end else if (in_valid && fill != FILL_WIDTH'(FILL_PAIRS)) begin
      fill <= fill + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state_next != BLOCK) begin
      count <= '0;
    end else if (pair_counted) begin
      count <= pair_last ? '0 : count_next[BLOCK_LEN_WIDTH-2:0];
    end
  end

  // pipeline flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_at <= '0;
      first_at <= '0;
      last_at <= '0;
    end else begin
      valid_at <= {valid_at[5:2], in_valid};
      first_at <= {first_at[6:3], pair_first};
      last_at <= {last_at[8:3], pair_last};
    end
  end

  assign sum_valid = valid_at[5];
  assign grad_shift = valid_at[6];

  // Copies for each slice group, because these enables reach every accumulator
  // and tap register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_first <= '0;
      acc_last <= '0;
      update <= '0;
    end else begin
      acc_first <= {GROUPS{first_at[7]}};
      acc_last <= {GROUPS{last_at[7]}};
      update <= {GROUPS{last_at[8]}};
    end
  end

  always_ff @(posedge clk) begin
    update_step <= {GROUPS{step}};
  end

  // energy: both squares at EFAN, their sum one edge later
  always_ff @(posedge gated_clk) begin
    square_total <= SQUARE_WIDTH'($signed(error[0]) * $signed(error[0])) + SQUARE_WIDTH'($signed(error[1]) * $signed(error[1]));
  end

  assign energy_next = (energy & {ENERGY_WIDTH{~first_at[7]}}) + ENERGY_WIDTH'(square_total);

  always_ff @(posedge gated_clk) begin
    energy <= energy_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_energy <= '0;
    end else if (last_at[7]) begin
      err_energy <= energy_next;
    end
  end

  // Convergence is tested only in BLOCK with TRAIN set, so that a start written
  // while training drains always leads to training.
  assign train_clear = last_at[8] && state == BLOCK && train && !ctrl_write
                       && conv_thresh != '0 && err_energy <= conv_thresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      converging <= 1'b0;
      converged <= 1'b0;
    end else begin
      converging <= train_clear;
      if (train_start) begin
        converged <= 1'b0;
      end else if (converging) begin
        converged <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || train_start) begin
      block_count <= '0;
    end else if (last_at[9]) begin
      block_count <= block_count + 1'b1;
    end
  end

  // checks
  update_while_running: assert property (@(posedge clk) disable iff (!rst_n) !last_at[9] || running);
  idle_without_update: assert property (@(posedge clk) disable iff (!rst_n) state != IDLE || !(pending || last_at[9]));

endmodule
