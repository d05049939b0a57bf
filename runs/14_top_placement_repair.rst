Top placement repair in functional mode (run 19)
================================================

The top's placement stage reported -167.5 ps of setup at SS on run 18,
against the target of about -60 ps. The worst endpoints were the scan
pins of the counter snapshot registers, reached from ``scan_en``:

::

    u_counters.snapshot[438]$_DFFE_PP_/SE (SDFHx4_ASAP7_75t_SL) 1114.35 1281.90 -167.55 (VIOLATED)
    u_counters.snapshot[412]$_DFFE_PP_/SE (SDFHx4_ASAP7_75t_SL) 1114.75 1280.80 -166.04 (VIOLATED)
    u_final.hash[61]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)           1115.24 1178.11  -62.86 (VIOLATED)

Cause and fix
-------------

The detailed placement stage set ``scan_en`` free, as global placement
does to build its buffer tree, so the scan enable was timed against its
functional port budget. Sign-off holds it at 0 in functional mode and at
1 in shift mode, so that path is never timed there. Repair began on it
(-432 ps), and the stage report showed it in place of the functional
worst path. With ``scan_en`` held at 0 in the same layout, the worst
path was the finalizer's at -62.9 ps.

The stage now holds ``scan_en`` at 0 as the functional mode does, so
repair works on functional paths only. Its buffer tree is still built at
global placement, and hold in shift mode is still repaired after the
clock tree with the enable free. The lane's stage was not changed. Its
worst path at placement is the same (-7.9 ps on
``u_ring_sender.reads_in_flight[2]``) with the enable free or held.

Results
-------

Both runs are ``make layout THREADS=8`` on the same lane (run 18) and the
same RTL. Run 19's sign-off figures are from ``signoff run --only
slack,electrical`` (s19t).

.. list-table::
   :header-rows: 1

   * - Top, SS setup / FF hold
     - Run 18 (4caf952)
     - Run 19 (f893b0b)
   * - detailed placement, as reported
     - -167.5 / -2,740 ps (``scan_en`` free)
     - +36.1 / 0 ps
   * - detailed placement, functional mode
     - -62.9 / -246 ps
     - +36.1 / 0 ps
   * - cells after detailed placement
     - 44,516
     - 44,285
   * - router, final
     - +10.4 / +14.1 ps
     - +26.0 / +13.3 ps
   * - instances, final
     - 71,013
     - 69,004
   * - gcell edges over the adjusted capacity
     - 178
     - 131
   * - router violations
     - 0
     - 0
   * - sign-off slack, setup / hold
     - +23.3 / +13.8 ps
     - +45.6 / +12.7 ps
   * - sign-off electrical
     - pass
     - pass (13 of 13)

The placement figure for run 18 with the enable held was taken by
loading its ``5_detail_place.odb`` with the functional SDC and
estimating wires from the placement, as the stage report does.

The whole sign-off of both levels from a clean clone of f893b0b
(``make signoff RECORD=1 JOBS=11``) gave the lane SIGNOFF PASS with the
same figures as on run 18, and the top 28 passed checks with only its
goals open: setup +45.6 ps, hold +12.7 ps, worst slew 0.227 ns, IR drop
1.81% VDD and 1.63% VSS, 368.0 mW, and no judged DRC marker on 660 of
3,300 windows. The project's own checks on run 19 all pass
(``runs/signoff/top_run19_own_checks.txt``).
