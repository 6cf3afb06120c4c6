r02: outline from the synthesized area
======================================

The outline is an L: a bounding rectangle of W x H with H = W/2, whose upper-right quarter
(x > W/2, y > H/2) belongs to the neighbour. OpenROAD takes the L directly as a polygon die
(``initialize_floorplan -die_area`` with six vertices), and cuts the rows to it, so the notch
needs no blockage. The core is the L inset by 1.08 um (four rows) on every side.

The first estimate, 60,000 cells at about 0.12 um2 plus the macros at 52%, gave W = 316 um.
The first synthesis (r01) is far larger, so the outline is sized again from what it measured.

Derivation
----------

Utilization counts the cells, taps and macros over the L-shaped core, as our floorplan check
does (the sign-off figure uses the bounding box instead).

=========================================================  ===========
Item                                                       um2
=========================================================  ===========
standard cells after synthesis                             18,920
less the 17,240 private flop inverters (0.0437 each)       -754
plus the scan swap, DFFHQNx1 to SDFHx1 (+0.0729 each)      +1,257
taps and end caps, about 5,700 at 0.0146                   +83
six 64x256, two 256x128 and two 64x28 macros               12,321
total                                                      31,827
=========================================================  ===========

At 52%, the L-shaped core must hold 31,827 / 0.52 = 61,206 um2. With a margin m = 1.08 um the
core of the L is (W - 2m)(H - 2m) - WH/4, which with H = W/2 is 3W^2/8 - 3mW + 4m^2. That gives
W = 408.3 um. Both halves of the height are kept to whole row pairs (1.08 um), so

    W = 408.24 um, H = 204.12 um, notch above y = 102.06 and right of x = 204.12.

The L-shaped die is then 62,498 um2 and its core 61,180 um2. The macro row needs 247.5 um of
the bottom edge (register-file zone, stack pair, two cache pairs), which leaves 160 um of the
leg to the intersector and the logic that spreads there.

Placement and repair add cells (r03): the placed utilization is what the floorplan check
holds to its 70% bar, and the outline is fixed from the measured area at RTL freeze.
