# REVISION B HEADROOM
# Layout only, twelve members. Revision B adds four gates on spare cells after
# swap control's frame comparison, from the read side's frame MFI into
# upcoming_mask, and the metal-only ECO can neither size nor move a cell. The
# base repair therefore sees 220 ps more uncertainty at these registers than
# sign-off does, so that the comparison comes out fast enough for revision B.
set_clock_uncertainty -setup 250 [get_pins {u_swap.upcoming_mask*/CLK}]
