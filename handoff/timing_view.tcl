source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)

read_macro $corner

# The model writer leaves out exceptions that end at named pins, and also
# disabled timing, so the two exceptions of the shift constraints on rst_n
# are stated to it by constants that cut rst_n's paths to their ends, as
# the exceptions take those paths out of the macro's timing. The reset
# synchronizer's flops are bypassed in shift and need no removal bound, so
# their clear and preset pins are held inactive. The first stage of the
# fabric-side reset copy is bounded by a maximum delay that ignores clock
# latency, which no Liberty arc states, so the copy's input to the stage's
# AND gate is held at 1, which still passes hresetn to the stage.
if {$mode eq "shift"} {
    foreach flop [get_cells {u_rst_sync.u_cell.u_first u_rst_sync.u_cell.u_second}] {
        foreach pin [get_pins -of_objects $flop -filter "direction==input"] {
            if {[get_property $pin is_register_clock] || [get_property $pin name] eq "D"} continue
            set_case_analysis 1 $pin
        }
    }
    set_case_analysis 1 [get_pins u_ahb.u_core_rst_sync.u_cell.gen_clear.u_first_gate/A]

    # the training clock gate open as in func, as the macro is timed
    set test_input [expr {[string match asap7* $kit] ? "SE" : "SCE"}]
    set_case_analysis 0 [get_pins u_core.u_cg.u_cell.u_icg/$test_input]
}

write_timing_model -library_name teq_${kit}_$corner -cell_name teq $::env(LIB)
