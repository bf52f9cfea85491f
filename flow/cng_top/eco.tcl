# The extracted wires put 90 pins over the slew limit at SS, most of them
# hub FIFO inputs at the end of 200 um nets from the partitions (run 012),
# so slew and capacitance are repaired ahead of setup and hold.
set eco_steps {design setup hold}
set eco_hold_cell HB1xp67_ASAP7_75t_L
set eco_hold_margin 10
# The round's slew buffer on the ToD's load enable was pushed 59 um from
# its 56 loads in the crowded hub, and its wire then broke the slew limit
# (run 014), so new cells move at most 30 um here.
set legalize_displacement 30
