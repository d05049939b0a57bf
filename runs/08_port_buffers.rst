Port buffers at both levels
===========================

Run 07 rebuilt both levels from a clean build folder on the RTL of commit
7a220d5 with the flow of that commit. The fast sign-off checks on it
(``--only slack,electrical,sdc,structure,clocks`` on the lane and
``--only slack,electrical`` on the top) passed every slack item, and failed
the port check of ``electrical`` at both levels:

.. code-block:: text

    lane  FAIL electrical  fail port_buffers: 97 ports meet logic with no buffer or pad between
    top   FAIL electrical  fail port_buffers: 113 ports meet logic with no buffer or pad between
    top   FAIL electrical  fail slew/func/SS: 2 pins over; worst _48510_/C 0.3697 ns (at most 0.32)
    lane  figures: setup_slack_ns=0.040869 hold_slack_ns=0.000814
    top   figures: setup_slack_ns=0.019527 hold_slack_ns=0.009106

Run 08 (commit 57c1317) buffers every input and output after the stitched
global placement. Inputs under case analysis are skipped by the buffering
command, so the test ports are set free for it. Both levels routed with no
router violations.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extracted timing)
     - Lane, run 07
     - Lane, run 08
     - Top, run 07
     - Top, run 08
   * - setup WNS at SS (ps)
     - +13.1
     - +23.5
     - +17.2
     - -10.1
   * - hold WNS at FF (ps)
     - +0.7
     - +6.4
     - +4.7
     - +1.7
   * - instances
     - 91,475
     - 91,704
     - 71,274
     - 75,824

The top's one failing endpoint in run 08 is ``u_final.hash[62]``, a
1,000 ps carry path of the finalizer that was +17 ps in run 07. Its launch
register is clocked 94 ps after its capture register, since the top's tree
spreads over 169 ps by the timer. The next endpoint has +32.7 ps. A scripted
repair stage on the routed database has not been written yet, and the
slew misses of run 07 were not looked at in the router's own timer, which
reported none.
