===========================================================
r09: setup and hold (check ``slack``) and the ECO stage
===========================================================

The sign-off run of r08 failed the check ``slack`` on setup at SS and on hold
at FF:

.. code-block:: text

   OPEN  slack        33 of 36 items passed, 773 s
         fail setup/func/SS: -0.083366 ns (at least 0), u_compressor.out_compressed$_DFF_P_/QN to u_data_array.g_group[1].g_slice[1].u_sram.u_macro/wd_in[0]; 355 of 36933 endpoints miss, by 6.288 ns in all
         fail hold/func/FF: -0.004404 ns (at least 0), u_rsp_queue.g_slot[0].held[192]$_DFF_P_/QN to u_rsp_queue.g_entry[2].held[350]$_DFF_P_/SI; 3 of 36932 endpoints miss, by 0.007525 ns in all
         fail hold/shift/FF: -0.004404 ns (at least 0), (the same path)

The three worst setup endpoints of r08 at SS in ``func``, from the sign-off
timing table:

.. code-block:: text

   -0.083366 setup u_data_array.g_group[1].g_slice[1].u_sram.u_macro/wd_in[0]   u_compressor.out_compressed$_DFF_P_/QN
   -0.082391 setup u_data_array.g_group[1].g_slice[0].u_sram.u_macro/wd_in[125] u_compressor.out_compressed$_DFF_P_/QN
   -0.078625 setup u_data_array.g_group[1].g_slice[1].u_sram.u_macro/wd_in[58]  u_compressor.out_compressed$_DFF_P_/QN

Cause
=====

One flip-flop, the compressor's fit flag, selected the write data of all
eight data macros in the cycle of a late-committed write: 512 multiplexer
selects spread over the die. The worst slack grew from -1.6 ps placed to
-4.6 ps after the tree, -31.9 ps at global route and -83.4 ps routed, since
only the routed wires show that fanout in full. A 163 ps hold delay cell sat
on the select at the macro pins, where hold repair had put it because the
macro's write-data pin is the endpoint of the short write-buffer branch as
well.

Fixes
=====

* RTL (commit 666a4d1): four copies of the fit flag, one for each macro pair,
  each selecting that pair's 128 write-data bits. The bench passes all 12 runs
  with its figures unchanged.
* Hold repair (commit 14f3ce1): the nets into the macros are held while hold
  is first repaired, so that the cells go on the short branches, and released
  for a second pass.
* ECO stage (commits 14f3ce1 to 93a8985, ``flow/eco.tcl`` and
  ``flow/eco_route.tcl``): repair with the parasitics extracted from the
  routed wires, then routing of the changed nets.

ECO trials on r08's routed database
===================================

The ECO stage was tried on r08's routed database, on four threads. Its
extraction gives the sign-off figures to the 0.1 ps (setup -83.4 ps at SS,
hold -4.4 ps at FF in ``func``). The repair brought setup to -14.3 ps on its
estimates (284 cells resized, 5 cloned) and hold to +2.5 ps with 7 cells at a
2 ps margin, and marked 616 nets for routing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Routing
     - Result
   * - Repair and routing in one session, incremental global routing
     - ``detailed_route`` after ``global_route -end_incremental``
     - segmentation fault at the start of detailed routing, no guides read
   * - 20 moved cells, full global routing first
     - ``detailed_route`` in the same session
     - stopped after iteration 0 with ``DRT-1231`` (``Pin u_rsp_queue.g_entry\[3\].held\[228\]$_DFF_P_/SE does not have access point``), a net that no change touched
   * - Repair, then routing in a session of its own (commit 93a8985)
     - full global routing, then ``detailed_route`` with retries on ``DRT-1231``
     - segmentation fault again, after track assignment, before the first
       routing iteration
   * - Repair and routing in one session; every net whose pins, cells or
       cell places changed loses its wires (679 nets, 40 of them by pin swaps)
     - ``global_route -end_incremental``, then ``detailed_route`` with retries
       on ``DRT-1231``
     - segmentation fault again at the start of detailed routing, at 23 GB;
       a backtrace was started and lost with the machine

The routing fails only on a database that the repair changed (the trial with
20 moved cells and no repair reached the end of its first iteration), but the
cause was not found. Because the routing of the ECO did not complete,
``finish`` reads the routed database, and ``make eco`` is a target of its own
(commit 0752c1b).

Global routing of r09
=====================

The first attempt of r09 stopped in the global routing stage. After the
repair with global-route parasitics (setup from -128.3 ps to -30.2 ps at SS,
31 endpoints; hold from -105.3 ps to -2.2 ps at FF with 106 cells), the
incremental router failed on the repaired placement:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (46, 209) usage=65535 limit=3400
   Error: global_route.tcl, 69 GRT-0229

The stage now routes the repaired placement globally from the start (commit
d25446f). In the second attempt that routing gave other wires than the repair
had read, and setup fell from -37.8 ps to -200.7 ps at SS and hold from
-2.2 ps to -39.8 ps at FF (record of r09).
