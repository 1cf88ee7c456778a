# Symbol input swaps of release 1.1's top layout

# These name buffers of the routed top of commit c8e9059, where the ports stage applied them; set PORT_SWAPS
# to this file only for a layout with those instances.
# On the layout without the IFFT pads, flat timing read the symbol index's bits 0, 2 and 4 at -0.2, +3.2
# and +3.5 ps of hold at the fast corner, against +49, +67 and +67 ps of setup at the slow one, and the
# flow's one-corner timing at +30, +47 and +47 ps of setup. Swaps were tried one at a time on that
# layout's wires in both analyses (run record of the port paths, 2026-12-23). A pad beside the register
# cost 26 ps of setup for about 12 ps of hold. A low-Vt buffer made regular-Vt gives about 2.3 ps of hold
# for 7 ps of setup; on bit 0, whose buffers are all regular-Vt, a BUFx2 made BUFx4 gives 3 ps of hold for
# 3 ps of setup, as the larger input loads the long wire before it. Two swaps a path are taken.
set input_swaps {
  max_length57372 BUFx4_ASAP7_75t_R max_length57374 BUFx4_ASAP7_75t_R
  rebuffer171 BUFx12f_ASAP7_75t_R rebuffer173 BUFx12f_ASAP7_75t_R
  rebuffer178 BUFx12f_ASAP7_75t_R rebuffer40644 BUFx12f_ASAP7_75t_R
}
