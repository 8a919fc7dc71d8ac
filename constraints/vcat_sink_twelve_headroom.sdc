# REVISION B HEADROOM
# Layout only, twelve members. Revision B changes the inputs of these
# registers with gates on spare cells, and the metal-only ECO can neither size
# nor move a cell. The base repair therefore sees more setup uncertainty at
# them than sign-off does: 220 ps more after swap control's frame comparison,
# which takes four gates and a select buffer in revision B, and 120 ps more
# at the slices' overrun and the swap load, which take one gate each.
set_clock_uncertainty -setup 250 [get_pins {u_swap.upcoming_mask*/CLK}]
set_clock_uncertainty -setup 150 [get_pins {g_member*.u_slice.overrun*/CLK u_swap.swap_load*/CLK}]
