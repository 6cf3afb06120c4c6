# Settings of the post-route ECO that only its own stage reads, so that a
# change here redoes the ECO stage and not the stages before it

# A hold swap to RVT is made only where the setup slack at the cell's output
# is at least this: in the kit's SS Liberty (cell_rise at a light load), the
# step from SLVT to RVT is 8 to 16 ps for BUFx2, INVx1, AND2x2 and NAND2xp5,
# and more at heavier loads; the setup margin of 10 ps comes on top.
set eco_vt_hold_setup_keep_ps 30.0

# The ECO routes its few nets in windows this far around each net's pins,
# with every other wire held (flow/patch_route.tcl).
set patch_window_um 8

# Extra hold margin for paths from input ports in the hold rounds (see
# flow/eco.tcl): the reference pin of the ports' input delays is chosen
# differently with one corner loaded than with two (16.8 ps at FF on r53).
set eco_port_hold_extra_ps 20.0

# Rounds of the patch route: after each, the router's check on the whole
# design around the rerouted nets turns its markers into held shapes for the
# next (see flow/eco.tcl); markers left after the last stop the stage.
set eco_patch_rounds 5
