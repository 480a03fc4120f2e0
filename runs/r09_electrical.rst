=============================================
r09: scan_en distribution and port buffers
=============================================

The sign-off run of r08 failed the check ``electrical`` on slew and on the
ports:

.. code-block:: text

   OPEN  electrical   6 of 13 items passed, 770 s
         fail slew/func/SS: 192 pins over; worst u_data_array.u_frame_gate.u_icg_clone19/SE 0.5478 ns (at most 0.32), u_victim_queue.g_slot[1].u_gate.u_icg_clone13/SE 0.5424 ns (at most 0.32)
         fail slew/func/TT: 113 pins over; ...
         fail slew/func/FF: 111 pins over; ...
         fail port_buffers: 89 ports meet logic with no buffer or pad between: fill_addr[11], fill_addr[13], fill_addr[14], fill_addr[15], fill_addr[16] and 84 more

The ``shift`` mode gave the same slew lines.

Cause
=====

``scan_en`` was buffered by ``repair_design`` at placement, while the
original 36 clock gates were its only gate loads. The gate copies made at the
clock-tree stage were joined to the enable nets of their originals, so one
leaf net of the ``scan_en`` tree reached copies across the die. The repair
after the tree skips a net that the mode holds constant, and ``func`` holds
``scan_en`` at 0, so those nets stayed unbuffered. The input ports had no
buffer because the flow never placed one.

Fix
===

Commit 14f3ce1 builds the ``scan_en`` distribution in a script of its own
(``flow/scan_enable_tree.py``) once the gate copies exist. It removes the old
buffers, groups the enable pins by location (at most 32 pins within 40 um on a
``BUFx4``, at most 8 buffers on each higher level) and puts one buffer at the
port. Commit a345bef places a ``BUFx2`` at every input port with
``buffer_ports`` before the placement repair; ``scan_en`` is under case
analysis, which ``buffer_ports`` skips, and gets its buffer from the tree.

.. code-block:: text

   enable pins                            18649
   buffers removed                          672
   buffers at level 0                       609
   buffers at level 1                        77
   buffers at level 2                        10
   buffers at level 3                         2
   root buffer at the port                    1

   [INFO RSZ-0027] Inserted 1181 BUFx2_ASAP7_75t_L input buffers.
