==========================================================
r09: the final netlist against the RTL (check ``rtl``)
==========================================================

In the sign-off run of r08 the check ``rtl``, which compares the final
netlist with the RTL register by register from matching start states, failed
on every output, while ``equiv`` (final netlist against the synthesized one)
and ``gatesim`` passed:

.. code-block:: text

   OPEN  rtl          3 of 6 items passed, 974 s
         fail outputs: 1096 of 1096 outputs differ from the RTL: fill_ready, pready, pslverr, req_ready, rsp_hit and 1091 more
         fail registers: 16394 of 17053 registers' next states differ from the RTL: u_apb_if.apb_addr[0], ...
         fail macros: 1400 of 1642 macro inputs differ from the RTL: u_tag_array.g_macro[1].u_sram.u_macro/ce_in, ...

The check was run again alone on r08's database (``signoff run
signoff/l2c_bank.toml --only rtl`` with an output folder of its own, 222 s).
Its ``points.txt`` lists 19,203 points, and the first ones are outputs driven
straight from a register, such as ``pready``:

.. code-block:: text

   differs outputs pready
   differs registers u_apb_if.pready

Cause
=====

``flow/dff_map.v`` mapped each register onto ``DFFHQNx1``, which drives only
QN, with an inverter in front of D. QN then carried the register's value, but
the flip-flop itself stored its complement. The check pairs flip-flops with
RTL registers by name and takes the flip-flop's state for the register's
value, so a register read straight at an output (``pready``) came out
inverted, and every next-state function built on such states differed. Both
netlists that ``equiv`` compares carry the same encoding, which is why it
passed.

Fix
===

The map now feeds D unchanged and puts the inverter after QN (commit
f97b27c), so every flip-flop stores its register's own value. ABC folds the
inverter into the logic that reads the register.

The check was run on the netlist of the new map before the layout existed,
from a copy of the configuration whose database was the floorplan of run r09:

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 290 s
         fail pending/*: nothing fails under the pending row l2c_bank:rtl: remove the row

Every item of the check passed, and the pending row was removed. The result
on the final database of r09 is given in the sign-off record of that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (inverted D)
     - r09 (inverter after QN)
   * - Outputs reported different
     - 1,096 of 1,096
     - 0
   * - Registers reported different
     - 16,394 of 17,053
     - 0
   * - Macro inputs reported different
     - 1,400 of 1,642
     - 0
   * - Synthesized cells
     - 62,251
     - 64,299
   * - Inverters after synthesis
     - 7,107
     - 6,068
   * - Starting utilization
     - 55.98%
     - 56.24%

The new map costs 2,048 cells and 0.26 points of starting utilization,
because ABC absorbs fewer of the inverters after QN than of those in front of
D.
