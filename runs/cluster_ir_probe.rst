=====================================================
Top IR drop and stub current density: probes on run L
=====================================================

Top run L dropped 1.13% on VDD and 0.90% on VSS against the top's 0.6%, and the current-density script
found the Metal5 stubs at 454% (VSS) and 237% (VDD) of 70% of the technology LEF's limit, and the VDD tap
strap at 101%. We probed changes to the grid on copies of run L's routed top database, with partition
run L's views, and measured each one with sign-off's own IR script and the density script. Nothing was
rebuilt through the flow.

Cause
=====

Sign-off reads the partition through its LEF, so at the top each partition is one node, joined without
resistance to all of its 68 pin shapes a rail. A source is a 12 um square on the tap strap, and every
solver node inside it is held at the supply.

- At a VSS tap the square covers the TopVia1 of the stub at 846.7 um, so the source drives that stub
  directly. It carried 12.7 mA into one 4 um pin, and the stub at the same height on the other partition
  6.1 mA.
- At a VDD tap no via lies inside the square, and the source node joins the strap only upwards. All
  63.9 mA of the tap at 5499.7 um ran up one node line to the stub at 871.9 um, which gives the 101% on
  TopMetal1 and the 237% on that stub.
- The stubs share the tap's current as a ladder: 66 mOhm of 12 um tap strap between stubs against about
  0.5 Ohm through a stub. The current decays over about three stubs either way, so the nearest takes
  about a fifth of the tap. With TopMetal1 made ideal (a diagnostic), no stub carried more than 1.9 mA.
  A 4 um stub allows 5.6 mA, so a narrower pitch of pins (current a pin goes with the square root of
  the pitch) or a wider stub (the pin stays 4 um) cannot close a factor of 4.5.
- The worst drop is in the south strip beside the middle channel (4330, 279 um), where the crossbars draw
  15 mA of the strip's 20.5 mA between x = 2800 and 4800 um. It is the sum of about 6 mV from the tap
  to the strip's height and about 7 mV across the strip on its Metal1 rails and 4 um Metal5 straps. On
  the probe below that fixes the stubs, making Metal1 or Metal5 ideal (diagnostics) took the drop from
  0.75% to 0.34% or 0.30%, and making TopMetal1 ideal only to 0.44%.

Probes
======

Each probe edits the supply shapes of run L's exported top database by odb, runs sign-off's generated IR
script on it, one net at a time, and runs the density script. IR figures are the solver's worst node,
which read the same as sign-off's on run L. Partition changes are modelled by adding pin shapes to the
partition's master in the copy.

.. list-table::
   :header-rows: 1
   :widths: 6 46 9 9 15 15

   * - probe
     - change
     - IR VDD %
     - IR VSS %
     - worst density, VDD
     - worst density, VSS
   * - L
     - run L as built (sign-off)
     - 1.13
     - 0.90
     - 237% Metal5, 101% TopMetal1
     - 454% Metal5
   * - 1
     - no stub or via within 25 um of the tap height (top only)
     - 1.16
     - 1.24
     - 266% Metal5, 101% TopMetal1
     - 463% Metal5, 98% TopMetal1
   * - 2
     - two source points a tap over the 12 x 20 um tap pin (top only)
     - 1.10
     - 0.90
     - 239% Metal5, 102% TopMetal1
     - 454% Metal5
   * - 3
     - partition: outermost edge straps as TopMetal1 pins, VSS outermost on the west edge; top: 3 um
       TopMetal1 bridges (20 um every 40 um) to them in the channels
     - 0.76
     - 0.71
     - stubs up to 6.7 mA, not judged
     - stubs up to 6.7 mA, not judged
   * - 4
     - 3, with the end tap straps moved beside the end partitions and joined too
     - 0.73
     - 0.73
     - 140% Metal5
     - 112% Metal5
   * - 5
     - 4, stubs only to the partition that is not joined, no stub within 25 um of the tap
     - 0.75
     - 0.76
     - 73% Metal5, 23% TopMetal1
     - 71% Metal5, 22% TopMetal1
   * - 5
     - the same database, through ``signoff run --only ir`` with the moved sources
     - 0.716
     - 0.710
     - 62% Metal5, 27% TopMetal1, 36% TopVia1
     - 72% Metal5, 29% TopMetal1, 42% TopVia1
   * - 6
     - 5, with twice the south strip's Metal5 straps (each net solved alone, not drawable as probed)
     - 0.60
     - 0.62
     - 73% Metal5
     - 71% Metal5

Probe 1 moved the peak to the next stubs (463% at 885.1 um) and raised the drop. Probe 2 is what a
TopMetal2 trunk's via field over the whole tap pin would give, so it is a fair model only where the
chip's trunk is at least 20 um wide there; its two squares still hold no via node on VDD, and it changed
little. Probe 3 without the end joins left the density script unable to place 96 segments that cross from the
partition's pin to the 3 um bridge; the later bridges run from the edge strap's inner side over the whole
tap strap, so that one rectangle holds each segment. In probe 4 the stubs still took current from the
source into the ideal partition node, as did the long VSS stub at the tap height in a probe without the
25 um keep-out (120%).

Partition figures
-----------------

With TopMetal1 pins, sign-off feeds the partition at those alone. On partition run L's database, with
sources on the outermost edge strap of each rail (VDD east, VSS west, one edge a rail), the partition's
own drop was 0.85% on VDD and 0.73% on VSS against its 1.0%; fed at both edges' TopMetal1 straps it was
0.33% on both, and run L itself, fed at its Metal5 pins, read 0.34% and 0.38%. These rest on the
unchanged strap order, with VSS fed at its strap 34 um from the edge, and are estimates.

Result
======

We recommend the change of probe 5, now in ``flow/chdec_core/pdn.tcl``, ``flow/chdec_cluster/pdn.tcl``
and the sources in ``signoff/chdec_cluster.toml``:

- The partition draws VDD outermost on the east edge and VSS outermost on the west edge, each from the
  edge itself (0 to 30 um), and makes these two straps TopMetal1 pins beside its Metal5 pins.
- The top joins each tap strap to the outermost strap beside it with 20 um bridges every 40 um, centred
  on the tap height. A continuous join would be 44 um wide, over TopMetal1's 30 um without slits.
- Stubs run only from the tap strap of their net to the other edge's pins (VDD on west edges, VSS on
  east edges), and none lies within 25 um of the tap height.
- The end tap straps stand 15 um outside the end partitions, as in a channel, so the end taps move from
  x = 196.76 and 210.76 um to 385.52 and 399.52 um, and from 7393.04 and 7407.04 um to 7204.40 and
  7218.40 um. The number of taps and their height are unchanged.

This clears the density check on every layer, with the worst at 72% (VSS Metal5), and takes the top's
drop to 0.72% on VDD and 0.71% on VSS, which still misses the 0.6%. The rest is the south strip, and no
channel or partition change reaches it. Twice the strip's Metal5 straps only brought it to 0.60% and
0.62%, and that would take about a fifth more of the Metal5 tracks that the crossbars route on. The next
step is the strip's own grid, such as horizontal TopMetal1 in the south strip, which meets the tap straps
and the strip's upright straps of the other rail and needs Metal5 jumpers at those crossings.

The change needs a partition rerun from its grid stage, its views and its sign-off, then a top rerun from
the floorplan. Both scripts were run on run L's scan databases and build their grids without a connectivity
error (248 bridges, 264 stubs).

Not checked
===========

- The partition's own sign-off on the changed grid, its density and its LEF as written by the flow.
- Routing, antenna and DRC at either level. The bridges and edge straps are TopMetal1 only, where no signal
  runs. The moved end straps take the place of strip straps in the end regions, and the stubs that are
  left out free Metal5 tracks in the channels, so we expect no new routing demand.
- The kit's slit rule (``Slt.c``) on the bridged straps, which the top's deck leaves out.
- A flat IR run. The top sees each partition as one node, so current that enters a partition at one pin
  and leaves at another costs nothing there; on run L 7 to 15 mA a partition took that path. The figures
  above rest on that model.
- Wider stubs in the channel and more partition pins in a band at the tap height were weighed, not
  run: the current still enters through a 4 um Metal5 pin, and a pin's share falls only with the square
  root of the pin pitch.
- Wider channels were not probed, since the channels are held to at most 30 um.

South strip grid
================

On the probe-5 database the partitions' nodes stand at 1.4 mV, and the rest of the 8.6 mV is in the south
strip. The strip had no horizontal path wider than its 4 um Metal5 straps, eight a rail, so the crossbars'
current spread from the tap straps over up to 850 um of those straps and the Metal1 rails. We gave the strip
horizontal TopMetal1 trunks, which carry no signals, and measured how much of its Metal5 they free.

Each probe edits the supply shapes of a copy of the probe-5 database by odb and runs sign-off's generated IR
scripts of the probe-5 run on it, with the same sources and power. The chosen grid went through ``signoff run
--only ir`` and the density script. Partitions stay as in probe 5.

Probes
------

.. list-table::
   :header-rows: 1
   :widths: 6 46 9 9 30

   * - probe
     - change to the south strip
     - IR VDD %
     - IR VSS %
     - worst density
   * - 5
     - none (sign-off)
     - 0.716
     - 0.710
     - 72% VSS Metal5
   * - 7
     - 30 um trunks, VDD 249.5 to 279.5 um, VSS 200.5 to 230.5 um; jumpers as high as the trunk; Metal4 bars
       across the trunk only; Metal5 straps kept
     - 0.43
     - 0.44
     - not run
   * - 8
     - 7 without jumpers
     - 0.46
     - 0.45
     - not run
   * - 9
     - 7 without the strip's Metal5 straps
     - 0.63
     - 0.52
     - not run
   * - 10
     - 7 with the three upper Metal5 straps of each rail removed (10 of 16 left)
     - 0.45
     - 0.49
     - not run
   * - 11
     - 7 with three Metal5 straps a rail left (6 of 16)
     - 0.48
     - 0.50
     - not run
   * - 12
     - 9 with the Metal4 bars along the whole strip strap
     - 0.45
     - 0.48
     - not run
   * - 13
     - 12 with 10 um jumpers
     - 0.48
     - 0.50
     - not run
   * - 14
     - 12 with the trunks moved up, VDD 264.5 to 294.5 um, VSS 230.5 to 260.5 um
     - 0.46
     - 0.44
     - not run
   * - 15
     - 14 as written for the flow: end straps cut as well, the other rail's Metal5 pads under a trunk removed
     - 0.46
     - 0.45
     - 3 VDD segments not placed
   * - 16
     - 15 with trunks and jumpers of seven rows (26.46 um), edges halfway between rails
     - 0.48
     - 0.45
     - 125% VDD Metal5
   * - 17
     - 16 with jumpers of three rows (11.34 um)
     - 0.51
     - 0.47
     - 61% VDD Metal5, 72% VSS Metal5
   * - 17
     - the same database, through ``signoff run --only ir``
     - 0.512
     - 0.473
     - 61% VDD Metal5, 18% VDD Metal4, 72% VSS Metal5
   * - 18
     - 17 without jumpers
     - 0.69
     - 0.55
     - not run

Probes 7 to 14 left the eight full-height strip straps at the two ends uncut where they cross a trunk of the
other rail. The solver takes one net at a time and does not see such a short, and the ends are far from the
worst point, so we kept those figures as screens; probe 15 on cuts them.

- A trunk cuts the strip straps of the other rail. Its rails under the trunk then hang on a Metal4 bar under
  the strap, joined to the rest through the few cuts of one rail's Via4 and TopVia1. With the strip's Metal5
  straps in place this costs little (probe 7). Without them, every VDD rail below the VSS trunk is fed
  through those cuts, and probe 9 read 7.4 mV at the bottom of the strip against 3.7 mV on the trunk above.
  A bar along the whole strap joins every rail's via stack in parallel (probe 12).
- The jumpers matter once the Metal5 straps are gone: without them each trunk piece is fed from one end only
  (probe 18). With seven rows of jumper the density script read 125% on Metal5 where the jumper beside the
  middle channel takes in the via stack of a VDD strip strap (probe 16, at 3819.2, 279.7 um). Three rows
  pass, for 0.03% more drop.
- The 3 unplaced segments of probe 15 crossed the edge of a jumper where a via pad straddled it. With trunk
  and jumper edges halfway between rails, no pad does.

Sign-off's report on probe 17 and the density script read::

    PASS  ir           2 of 2 items passed, 266 s
    drop/VDD: 0.51233 % (at most 0.6), 6.15 mV at clkbuf_5_16_0_clk_south_2 (4051.92, 67.532)
    drop/VSS: 0.47333 % (at most 0.6), 5.68 mV at u_xbar_odd/place14345 (3513.78, 283.194)
    CHECK density PASS

The VDD peak now lies at the bottom of the strip, below the VSS trunk, and the VSS peak under the VDD trunk.
The worst density is still the VSS channel stub of probe 5 (72% at 5497.7, 808.9 um).

Result
------

The grid of probe 17 is now in ``flow/chdec_cluster/pdn.tcl``:

- Two TopMetal1 trunks of seven rows (26.46 um), VDD from 266.49 to 292.95 um and VSS from 236.25 to
  262.71 um, run the width of the die along the strip's top edge, one row apart, and join the tap straps of
  their rail directly.
- Each trunk piece stops 2 um short of the other rail's tap straps. A Metal5 jumper, three rows high and
  40 um long, passes under each such tap strap and reaches 12 um under the tap strap and the trunk piece on
  either side, so there are ten.
- The other rail's strip straps are cut 2 um clear of the trunk. Their rails under it keep their via stacks
  up to Metal4, and a 4 um Metal4 bar under each strip strap runs its length in the strip.
- The south strip's Metal5 straps are no longer drawn. The north strip is unchanged.

It costs and frees these signal tracks:

- Metal5: the 16 straps freed about 176 of the strip's 710 tracks (about 11 a strap) along the whole
  7.6 mm. Each jumper takes about 28 tracks over 40 um, and the two rails' jumpers lie in different bands,
  so about 57 tracks are taken at each of the five tap pairs, where the straps took 176. The other rail's
  via pads under each trunk are gone as well.
- Metal4: the bars lie under the 195 strip straps of the south strip, on tracks that the straps' via stacks
  already break every 7.56 um (every other rail). They take only short jogs between those pads.
- Metal2 and Metal3: none.

Keeping three Metal5 straps a rail (probe 11) also passes, but holds 66 tracks along the strip. The script
was run on run L's scan database and builds its grid without a connectivity error. It cuts 98 VSS and 97 VDD
strip straps, against 96 each on the probe database, whose copy of run L had lost three end straps beside
the old end taps. On the south strip no shape of one rail overlaps one of the other on Metal4, Metal5 or
TopMetal1.

Not checked on the strip
------------------------

- Routing, antenna and DRC with the new grid, and the crossbars' congestion with the freed Metal5. The probe
  databases keep run L's signal wires, some of which lie on the new jumpers and bars. The solver sees only
  the supply nets.
- Spacing between the two rails' shapes, beyond the overlap count above, the TopVia1 arrays that pdngen puts
  on the jumpers, and the slit rule. The trunks stay under the 30 um above which TopMetal1 needs slits.
- A rerun of the flow: the figures rest on the routed probe-5 database with its strip edited by odb, and on
  the partition model and estimates of probe 5.
- The north strip, whose worst drop on probe 17 is 3.8 mV.
