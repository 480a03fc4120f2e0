==================================================
r11: last-level trunk buffers beside their loads
==================================================

Run r11 is ``make global_route THREADS=8`` at the flow of commit fc6da59, in
a build folder that held run r10's outputs up to scan stitching (the same
content stamps, so synthesis, floorplan, placement and stitching were not run
again). It runs the clock-tree stage and global routing with its repair, and
stops there: detailed routing, finish and sign-off were not run on it.

Reason
======

In run r10 the tree builder, which keeps its buffers off the macros, left
the last-level trunk buffers of the east half at the macros' west edge
(x = 102.8 um), up to 114 um from the middle of their loads. With global-route
parasitics, the cluster buffers behind ``clkbuf_4_5_0_clk`` saw 414 to 442 ps
of input slew at SS and arrived up to 150 ps late at FF, and the hold cells
that this late cluster needed cost setup on input paths (run r10, section
Clock nets at global routing).

Change
======

Commit fc6da59 moves every last-level trunk buffer that stands more than
20 um (``CLOCK_TRUNK_SLACK``) from the middle of its loads' bounding box to
that middle, before legalization, in ``flow/cts.tcl``. Twelve of the sixteen
``clk`` buffers of that level moved, by 20.1 to 111.3 um
(``clkbuf_4_15_0_clk`` 111.3 um, ``clkbuf_4_5_0_clk`` 100.1 um).

Result
======

.. list-table::
   :header-rows: 1

   * - func, SS setup and FF hold (ps)
     - r10 (commit 43023bf)
     - r11 (commit fc6da59)
   * - Tree stage, setup / hold
     - -6.6 / +10.0
     - -16.5 / +10.0
   * - Hold cells after the tree
     - 3,822
     - 720
   * - Balance target, arrivals after padding
     - 390.8; 383.9 to 415.7
     - 383.3; 375.3 to 410.0
   * - Global route before repair, setup SS / setup FF
     - -481.0 / -47.8
     - -390.0 / +53.4
   * - Global route before repair, hold SS / hold FF
     - -101.9 / -102.9
     - -30.3 / -54.0
   * - Hold TNS at FF before repair
     - -60,200.3
     - -10,579.7
   * - Clock pins over the 320 ps slew limit at global route
     - 10 (the loads of ``clkbuf_4_5_0_clk``)
     - none
   * - Global route after repair, setup SS (TNS)
     - -145.3 (-13,851.7)
     - -107.8 (-5,313.2)
   * - Global route after repair, hold FF
     - +7.4
     - +10.0
   * - ``shift`` setup SS after repair
     - +415.0
     - +412.5
   * - Hold cells added at global route
     - 50
     - 462

The late cluster is gone, and with it the clock slew violations and most of
the hold repair. Setup after the repair is better by 37.5 ps and TNS by more
than half, but still misses: the worst paths now run inside the decompressor
(``u_decompressor.out_line``) through wires that global routing made longer
than placement estimated, and the trunk nets that the move lengthened (the
level-3 buffers ``clkbuf_3_6_0_clk`` and ``clkbuf_3_7_0_clk`` take 55 to
63 ps at FF) leave the tree less even than the balance step assumed.

Also seen: in this run's routing the ``scan_en`` tree has two level-2 buffers
with 1,586 ps input slew at SS; the net is held by case analysis in ``func``
and no repair step buffers it after global routing.

Not done: detailed routing and sign-off of this tree; the flow of commit
fc6da59 has not had a complete run.
