=====================================================
r03: RTL timing fixes, four compressor lanes
=====================================================

Commit c3fe87c registers the hit report before the counters, gives the
decompressor's valid, half and code selects their own duplicated flip-flops
loaded a cycle early, precomputes the compressor's input select, writes the
pseudo-LRU update a cycle late with a bypass for the next access to that set,
and rebuilds the victim queue as a port register and a three-entry ring so
that ``victim_ready`` only moves a pointer. It also holds a split in the set
interlock to its last victim push (the fault that the ``backpressure`` bench
run found) and sets ``COMP_LANES`` to 4. The flow scripts are those of commit
f96e350.

.. code-block:: text

   func   setup SS  WNS      -2.4 ps  TNS        -5.8 ps
   func   hold SS   WNS       0.4 ps  TNS         0.0 ps
   func   hold FF   WNS      -5.5 ps  TNS     -3149.6 ps
   shift  setup SS  WNS     371.6 ps  TNS         0.0 ps
   Placed cells (taps included)      77134
   Utilization                       58.99 %

    WNS (ps)    ends  endpoint                               startpoint
        -2.4       2  u_decompressor.out_line[*]/D           u_decompressor.g_copy[*].half_copy/QN
        -0.8       2  u_pipeline.stage[*][*]/D               u_replace.fill_pending_set[*]/QN

The table below compares the runs at placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
     - r03
   * - Setup WNS, func, SS (ps)
     - -673.8
     - -80.9
     - -2.4
   * - Failing endpoints
     - 3,795
     - 3,288
     - 4
   * - Hold WNS, FF (ps)
     - -12.2
     - -9.6
     - -5.5
   * - Setup WNS, shift, SS (ps)
     - -45,451.5
     - 457.7
     - 371.6
   * - Synthesized cells
     - 65,418
     - 65,418
     - 60,148
   * - Placed cells
     - 81,497
     - 82,208
     - 77,134

The placed timing is within 5% of the 937 ps period in both modes (target
-47 ps). The two decompressor endpoints are now limited by the
decompressor's own logic depth (base increment, 16-bit delta add, code
select) and the two stage endpoints by the pseudo-LRU pending-set compare.
Clocks are still ideal, hold is not yet repaired and nothing is routed, so
these figures are placement estimates.
