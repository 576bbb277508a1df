# revision 1 cells: function, then master, input pins and output pin
set revision_cells {
    and2 {AND2x2_ASAP7_75t_R {A B} Y}
    and3 {AND3x1_ASAP7_75t_R {A B C} Y}
    and4 {AND4x1_ASAP7_75t_R {A B C D} Y}
    nor2 {NOR2x1_ASAP7_75t_R {A B} Y}
    nor3 {NOR3x1_ASAP7_75t_R {A B C} Y}
    or2 {OR2x2_ASAP7_75t_R {A B} Y}
    ao21 {AO21x1_ASAP7_75t_R {A1 A2 B} Y}
    inv {INVx1_ASAP7_75t_R {A} Y}
}
set revision_buffer_cell BUFx2_ASAP7_75t_R

# cells that carry a net unchanged or inverted
set revision_buffers {BUFx* HB*}
set revision_inverters {INVx*}
