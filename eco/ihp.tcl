# revision 1 cells: function, then master, input pins and output pin
set revision_cells {
    and2 {sg13g2_and2_1 {A B} X}
    and3 {sg13g2_and3_1 {A B C} X}
    and4 {sg13g2_and4_1 {A B C D} X}
    nor2 {sg13g2_nor2_1 {A B} Y}
    nor3 {sg13g2_nor3_1 {A B C} Y}
    nor4 {sg13g2_nor4_1 {A B C D} Y}
    or2 {sg13g2_or2_1 {A B} X}
    ao21 {sg13g2_a21o_1 {A1 A2 B1} X}
    inv {sg13g2_inv_1 {A} Y}
}
set revision_buffer_cell sg13g2_buf_2

# cells that carry a net unchanged or inverted
set revision_buffers {sg13g2_buf_* sg13g2_dlygate*}
set revision_inverters {sg13g2_inv_*}
