Sustained rate profile
======================

The sustained workload gives 6.39 bytes a cycle at the checker and the
1 MiB frame 7.05, against the goal of 7.9. We profiled both runs of the
frozen RTL (commit 7a220d5) with ``make rate-profile``, which runs the
testbench with a monitor bound into every executor. The monitor counts the
executor's copy cycles by what limited them and times each unit from
executor start to done on the free clock. It changes no signal, and both
runs still end with BENCH PASS and print the same figures as the sign-off
bench.

Where the bytes are
-------------------

The workload has 12 data frames and a seek table. Eleven frames have 4 to
33 units, and they hold 99% of the 1,052,594 decoded bytes. The units of a
frame form a chain, since a unit's matches reach into its predecessor's
output and its executor starts only once the predecessor's repeat offsets
have arrived. The workload's rate is therefore close to the rate of one
executor, as the review notes for a long frame under finding R5.

Profile
-------

.. list-table::
   :header-rows: 1

   * - Figure (``make rate-profile``)
     - Workload
     - Long frame
   * - checker rate (bytes a cycle)
     - 6.393
     - 7.052
   * - units executed
     - 173
     - 129
   * - output words
     - 131,610
     - 131,072
   * - executor cycles from start to done, summed over units
     - 157,743
     - 148,096
   * - cycles between one executor start and the next
     - 957.5
     - 1,164.7
   * - copy cycles with a full word
     - 116,622
     - 116,666
   * - copy cycles with a partial word (bytes short)
     - 24,847 (79,158)
     - 23,719 (74,504)
   * - of those, two segments taken and still short
     - 21,442
     - 21,238
   * - of those, ended before a ring match that waits for its own cycle
     - 2,681
     - 2,125
   * - copy cycles with no byte
     - 14,127
     - 6,474
   * - of those, no command, write queue full, match words not ready
     - 6,279, 3,487, 4,189
     - 1,037, 3,532, 1,797

In the long frame an 8 KiB unit spends about 1,148 cycles in the executor and
17 more from its done to the next lane's start, 1,165 in all against the
1,037 that the review's budget for finding R5 allows. Most of the loss is
in cycles at sequence boundaries. The copy engine takes at most two
segments a cycle (a literal run and a match, or a match and the next
literals), and 21,238 cycles took two and still ended short, because a
third segment began inside the word. A partial cycle was 3.1 bytes short
on average. The remaining
losses are empty cycles behind a full write queue or a match read.

What limits the goal
--------------------

The budget of 1,037 cycles for 1,024 output words leaves 13 cycles a unit
for the handoff and for everything in the executor that is not a full
word. The design spends 16 cycles a unit in the executor's start, flush and
front end (measured for the bound of run exec_queue) and 17 in the
handoff, so even a copy engine that formed a full word in every running
cycle would give 8,192 / (1,024 + 33) = 7.75 bytes a cycle on a chain of
8 KiB units. Smaller units lose more, since these costs are per unit.
Reaching 7.9 on this workload needs more than a faster copy engine: the
next unit's executor would have to start before its predecessor's has
finished, which the handoff of repeat offsets at the end of phase 4 rules
out. That is a change of the plan, not of one unit, and it is not made
here.

Two attempts are on record: the first complete RTL (long frame 5.97,
workload 5.49) and the change of commit b271f21 (early handoff, reads ahead
of writes, deeper match and write queues, 7.05 and 6.39). A copy engine
with a third segment a cycle was not tried. From the profile it could win
at most the 74,504 short bytes of the long frame, about 9,300 of the
checker's 148,700 cycles, which would leave both figures below 7.9.

Not done: no RTL was changed, no layout was run for this record, and the
monitor was run on the RTL only.

The same profile on commit add1073, after the change to the sequences
decoder's record queue, gives 6.414 and 7.057 bytes a cycle, 147,981
executor cycles over the long frame's 129 units (1,147 a unit) and 1,164.0
cycles between executor starts. The limit is unchanged.
