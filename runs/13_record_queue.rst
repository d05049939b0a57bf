Record queue priority and the reset mux (run 18)
===============================================

``make exec-queue-long`` bounds each lane's executor cycles by the phase 4
model of run exec_queue, with long matches of 96 to 112 bytes. On the
frozen RTL it failed on lane 0 with 2,188 cycles against a bound of 1,998.
This is the one RTL change since the freeze (commit add1073), and it took
both levels through layout and sign-off again as run 18.

Cause and fix
-------------

While the executor copies a long match its command queue is full, so the
sequences decoder writes its records into the record queue in the literal
buffer. Once the match ends, each queued record costs a read on the
decoder's literal-buffer port, and that port gave record writes priority
over record reads. The engine went on decoding, so the queue drained only
in the gaps between new records, and the executor got fewer than one
record every two cycles until the decoder had finished.

A record read now goes ahead of a record write whenever the output
register has room, and the engine waits meanwhile. The specification's
sequences decoder section states the new order.

.. list-table::
   :header-rows: 1

   * - Run (simulator, seed 1)
     - Before (7a220d5)
     - After (add1073)
   * - exec_queue_long, worst lane of bound
     - 2,188 of 1,998 (fails)
     - 0.986 (passes)
   * - exec_queue, worst lane of bound
     - 0.872
     - 0.872
   * - workload, checker bytes a cycle
     - 6.393
     - 6.414
   * - long frame, bytes a cycle
     - 7.052
     - 7.057
   * - decoder unit testbench
     - 42 sections pass
     - 42 sections pass

The change moved the lane's cell area slightly, and the floorplan, which
sizes the core at 54% utilization, grew the lane's die from
204.12 x 204.12 um to 204.23 x 204.39 um. The top's die grew with it to
659.88 x 495.45 um, and the supply points of sign-off's IR check were
written again from the new DEF (``make bump-sources``).

The reset mux at the top
------------------------

The new lane views moved the top's placement, and the router's last
report missed setup by 8.6 ps at SS on ``rst_n`` into the reset copies of
the north lanes (``u_reset.core_rst_n[11]``). That path is bounded to one
period from the pin, and it ran from the west pin to the bypass mux,
which the placer had left beside the top's own reset copies in the south
strip, and from there through six buffers to the channel between lanes 3
and 4.

::

    0.0  800.2 v rst_n (in)
        969.4 v _42625_/Y (OA222x2_ASAP7_75t_SL)
       1166.2 v u_reset.core_rst_n[11]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)
       1157.6   data required time
         -8.6   slack (VIOLATED)

The top's global placement now moves the mux to the free spot, on a 5 um
grid outside the lanes, that is nearest to the farthest copy in
pin-to-mux-to-copy length, and among those to all copies. It lands in the
channel west of lane 1 (577.6 um to the farthest copy). The reset paths
then have 43.5 ps or more, and the worst path of the top is in the
finalizer.

.. list-table::
   :header-rows: 1

   * - Run 18 (router, last report)
     - Lane
     - Top, mux left by the placer
     - Top, mux placed
   * - setup WNS at SS
     - +33.0 ps
     - -8.6 ps
     - +10.4 ps
   * - hold WNS at FF
     - +6.3 ps
     - +13.2 ps
     - +14.1 ps
   * - instances
     - 91,564
     - 71,264
     - 71,013
   * - utilization
     - 54.1%
     - 79.9%
     - 79.8%

Sign-off's slack and electrical checks on the top with the mux placed
(run s18t) passed in every mode and corner with setup +23.3 ps and hold
+13.8 ps. The lane's whole run on add1073 gave SIGNOFF PASS with setup
+52.3 ps, hold +6.1 ps and 58.35 mW.

Mutants
-------

The faster record queue hides one mutant that run exec_queue used to
catch: ``zdec_exec.sv:226``, which keeps one command fewer in one lane's
queue. Before the change it took that lane to 1.098 of its bound, and now
to about 0.98, because records no longer come back slowly behind a long
match. The top's whole run on commit 9daa5b0 then failed its mutant check with
25 of 30 caught against a bar of 26, and passed every other check but the
goals.

Run exec_queue now also holds every lane's cycles beyond the phase 4 model
within 40 cycles a unit of the lowest lane's (commit 47520f7). On the RTL
the lanes lie within 9 cycles of each other in both exec_queue cases, and
the mutant puts lane 5 at 359 cycles beyond the model against 119, so the
run fails. With the mutant in every lane the lanes agree again and the run
passes at 0.982 of its bound, which stays a weakness of the bench. The
top's mutants in run agree_top (``--only`` bench, coverage and mutants on
47520f7) reached 26 of 30 and 18 of 20 in control logic.
