=====================================================
Run r13: the ECO stage routed on run r10's database
=====================================================

Run r13 is the ECO stage of commit 79eb310 (``flow/eco.tcl``) on run r10's
routed database (RTL 666a4d1, flow 43023bf), followed by the finish stage of
commit 1952fb3 and a sign-off run of five checks. It ran in a scratch checkout
of 43023bf whose build folder held copies of r10's stages, with
``flow/eco.tcl``, ``flow/final_timing.tcl`` and ``flow/clock_report.tcl``
taken from those commits. Each stage was started as its ``make`` recipe
writes it, with the variables that ``make`` exports, by hand rather than by
``make``: the ECO stage on seven threads, the finish stage on eight, beside
the closing run r12 (eight threads).

Cause
=====

In the trial on r10's database (``runs/r10_closing_run.rst``, section ECO
trial on the routed database) the repair reached -15.3 ps of setup on its
estimates, but detailed routing reported 2,423,672 violations in its first
iteration and ran out of memory. The ECO stage routes the block globally
once more, so that the incremental router knows every net's route, and that
gives every net guides. The detailed router then routes every net that has
guides, on top of the wires that the net kept from the routed database.

Two trials on r10's database, each from the same repair (1,629 nets changed:
739 cells resized, 6 cloned, 123 pin swaps, 31 buffers for slew with
``scan_en`` released, 32 hold cells):

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets routed by the detailed router
     - First iteration
     - Result
   * - guides taken off the 83,193 nets that kept their wires
     - 1,629 (35,222 guides)
     - 1,505,616 violations at 30%, at the pins of ``scan_en`` nets that
       kept their wires; 23 GB resident at 40%
     - stopped
   * - every signal net loses its wires (commit 79eb310)
     - 84,822
     - 27,882 (r10's own detailed routing: 27,747)
     - 0 violations after the last iteration, 74 minutes, 20.9 GB peak

Why the kept wires give violations was not found: the router's warnings name
only ``scan_en`` nets, at the scan flip-flops' pins, and no violation report
is written in the first iteration. Routing the whole block again is the
stage's form from commit 79eb310; it costs a second detailed routing.

Figures
=======

Finish stage's report on r13's database (extracted parasitics, read ahead of
the constraints since commit 1952fb3), against r10's database read the same
way:

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r13
   * - Setup SS, ``func`` (WNS / TNS)
     - -121.3 / -16,500.5 ps
     - -143.1 / -4,417.2 ps
   * - Hold FF, ``func``
     - -2.9 ps
     - +3.8 ps
   * - Hold FF, ``shift``
     - -2.9 ps
     - +2.0 ps
   * - Hold cells
     - 6,273
     - 6,305
   * - ``clk`` sinks at SS (min to max)
     - 373.9 to 529.5 ps
     - 373.4 to 528.3 ps

The repair's estimate for the changed nets (-15.3 ps) did not hold, because
every net was routed anew: the worst path of r13,
``u_data_array.frame[274]`` to ``u_decompressor.out_line[380]``, has an
``OAI21x1`` driving 27.2 fF at 289.4 ps of slew on a wire that the repair
had not seen as critical. Total negative slack fell to a quarter and every
hold miss was mended.

Layout
======

.. image:: img/r13_final.png

The layout of r13 after the ECO stage and the finish stage
(``build/flow/reports/final.png``, scaled as the other pictures in this
folder): the same placement as r10 with 32 hold cells, 31 slew buffers and
6 clones added, and every signal net routed again.

Sign-off
========

``signoff run signoff/l2c_bank.toml --only slack,electrical,clocks,drc,routing
--out <own folder> -j 5`` on r13's database (the configuration of 43023bf)
ended:

.. code-block:: text

   SIGNOFF PARTIAL l2c_bank (not signed off): 2 passed; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - r10
     - r13
   * - ``slack``
     - setup -121.1 ps at SS on 811 endpoints (TNS -16.45 ns); hold
       -2.9 ps at FF on 7 endpoints in both modes
     - setup -143.1 ps at SS on 289 endpoints (TNS -4.461 ns); every hold
       item passes (35 of 36 items)
   * - ``electrical``
     - 124 pins over 320 ps at SS (26 at TT, 19 at FF), worst 556.9 ps;
       capacitance passes
     - 86 pins over at SS (41 at TT, 43 at FF), worst 615.4 ps at the input
       of ``scan_en_buf_2_6``; 3 pins over the 23.04 fF capacitance limit,
       at buffers that the ECO repair added on ``scan_en`` nets
       (``wire28106``, 28.1 fF)
   * - ``clocks``
     - port registers up to 94.9 ps from the mean at SS; one clock pin at
       77.6 ps at TT
     - 94.1 ps (1,228 of 5,641 over); the same pin at 77.0 ps
   * - ``drc``, ``routing``
     - pass
     - pass (3 of 3, 5 of 5)

The ECO stage mends hold and most of the setup misses and keeps the layout
clean, but it worsens the worst setup path and leaves new slew and
capacitance misses on the ``scan_en`` nets whose buffers it placed on
global-route estimates. The clock tree is r10's and its misses stay.

What follows
============

The ECO stage now routes, and its hold repair holds at sign-off. Its setup
and slew repair do not, because the estimate it repairs against is not the
wire that the detailed router then draws. A second repair on r13's
extraction, or an incremental routing that keeps the untouched wires, is the
next step; neither was run. A second round was prepared and not started, so
as not to slow the closing run r12. For these reasons the ECO stage stays
out of ``finish`` and ``make signoff``.
