# ECO 1
# Names of the cells and fill that the ECO adds
set eco_prefix      eco1_
set eco_fill_prefix ECO1_FILLER_
# Fill is taken up this far, in um, around the new cells' targets, so that they find free sites
# near their pins.
set eco_fill_window 12
# Hold at the new ends is padded with this buffer, counted at this many ps at FF, for at most
# this many rounds a mode.
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_step   8
set eco_hold_rounds 3
# Buffer between an input port and new loads, where the released port buffer is an inverter
set eco_port_buffer BUFx2_ASAP7_75t_R
