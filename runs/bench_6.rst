Receive-path repair of release 1.1: RTL, review and testbench
=============================================================

Two faults of the receive path of 1.0 were shown on the design with the
counters' patch alone: a ready lane that lost one word to a missed ADC clock
edge, or to a pause of 3.0 to 3.6 core cycles of all four ADC clocks, stayed
ready with every later word missing (``STATUS`` ``0x010ff``, every kick
zero, ``LANE_ERRORS`` rising on every bunch), and one marker fault or parity
error in the latest lane's measured turn left that lane out of the
alignment and late (``STATUS`` ``0x0120d`` and alike). The causes lay in
``tfb_rx_lane`` (the read pointer advances past a missing word, the stop
detection needs more than eight cycles without a write, and ready drops
only on a stopped clock or a marker error) and in ``tfb_schedule`` (a marker
on any word but the 512th, or a 513th word without one, ends a lane's
measurement, and the marker bit is taken whatever the word's parity).

RTL change
----------

patches/lane_recovery.patch, applied after the counters' patch:

- a ready lane drops its ready at a read that finds its word missing, as at
  a marker error, and rejoins at its next marker;
- the lane marks an arrival as a marker, or as a word without one, only with
  good parity, for its own join and for the schedule's measurement;
- in the measurement a marker on any other word restarts the lane's turn
  from it, a good word without the marker where it is due sends the lane
  back to wait, and a word with a parity error there ends the turn by its
  count;
- a lane may take three turns to its first marker (two before) and the
  measurement ends six turns after it starts (four before), with a 14-bit
  timer and one restart flop per lane.

The existing runs on the new RTL with the earlier testbench (run
``bench-6a``) failed where the testbench still modelled the old rule:

.. code-block:: text

   FAIL  bench        17 of 19 items passed, 490 s
         fail run/test=errors: ERROR 672977000 ch0: slot 18240 bunch 320: kick 0, model -1207
         fail run/test=counts: ERROR 178767000 ch0: slot 3712 bunch 128: kick 0, model -2027

that is, lane 0's kicks after its missing word were zero until its next
marker, which the old model did not expect.

Review
------

The amended rules of Bunch schedule were read against the requirements and
the plan alone, case by case (Genesee-TFB design review, cases L1 to L8).
Three cases were serious. L3 was a gap in the text, which now states what a
waiting lane forgets. L4 led to the three-turn limit for the first marker.
L1 and L2 (an added ADC edge, or a lane reading its words more than one ADC
period after they arrive, slips by a bunch until the marker check) are not
repaired in release 1.1 and are stated in the plan.

Testbench
---------

patches/lane_recovery_tests.patch was written from the fault cases and the
amended plan by someone other than the RTL patch's author. The bench's lane
model follows the lane read by read in core cycles: the write time of every
word, a read one cycle after the latest measured lane's word is readable, a
drop and one count at the first missing word or marker error, and a marker
memory of good-parity words with the forgets that the plan gives. The six
fault cases run in one run, ``test=receive_faults`` (the bench keeps its
limit of twelve runs), and each can be run alone:

.. list-table::
   :header-rows: 1

   * - case
     - what it checks
   * - ``missed_edge``
     - lane 2 misses both edges of one word; lane 2 alone drops, its count
       rises by exactly 1, its kicks are zero from that word to its next
       marker and are its samples in the turn after, the other channels'
       kicks are their samples throughout
   * - ``clock_pause``
     - all four clocks stop after a falling edge and return 3.0 to 3.6
       cycles late; each count rises by 1, no lane stays ready, every
       ``lane_late`` is set a turn later, and after ``realign`` every lane
       is ready and the kicks are the samples again
   * - ``measure_marker_early``, ``measure_marker_missing``,
       ``measure_parity_bit``, ``measure_parity_marker``
     - the latest lane's measured turn holds a marker on bunch 300, no marker
       on its closing word, a parity error on bunch 300, or a parity error on
       its closing word; the alignment ends on the expected turn, every lane
       is ready, no count rises, and the latency equals that of a fault-free
       alignment (18T + d)

Every case checks every kick of every channel against its sample or zero.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``bench-6b``: each case alone on the RTL without the repair
     - every case fails (``0 of 6 items passed``): ``missed_edge`` ``STATUS
       0104f`` where ``0104b`` is due and a count of 102 where 1 is due;
       ``clock_pause`` ``STATUS 010ff``, counts of 499; the four measurement
       cases zero kicks on the latest lane's channel, for example ``STATUS
       01807`` and a latency one core cycle short
   * - ``bench-6c``: the twelve runs on the repaired RTL
     - ``PASS bench 20 of 20 items passed``; the runs take 57 s when run side
       by side (46.5 s one after another), over the sign-off's 40 s note;
       ``bench_latency_max_cycles`` 19.441, spread 0
   * - ``bench-6d``: mutants and coverage on the repaired RTL
     - ``PASS coverage``: lines 98.1%, branches 96.4%; mutants 29 of 30
       caught, control 19 of 20. The survivors are mutant 18 (the request
       FIFO's read pointer synchronizer, as in runs/bench_4.rst) and mutant
       96, which sets a lane's restart flag on a normal closing marker; the
       flag is read only while the lane waits, which it leaves only through
       a restart of the measurement that clears the flag, so by reasoning
       the mutant changes no output, while the sign-off's proof was left
       undecided. Not reached: the schedule's waiting and active lanes
       going out, and its timer's end

Weaknesses
----------

- A waiting lane joins only on a marker readable a cycle before the
  bunch-0 read, while a ready lane reads a word that becomes readable in
  the read's own cycle. A lane whose words arrive in that cycle reads them
  while ready but, once dropped, goes late until the next alignment. A probe
  outside the bench showed it for a lane restarted 8 to 12 ns later. The
  bench fails, rather than predicts, a join in that cycle, and no run places
  a lane there.
- The three-turn and six-turn limits of the measurement are not run, and
  the model does not follow them.
- No run separates the forget at a drop from the forget after eight cycles
  without a write, nor a waiting lane whose only marker predates an
  alignment or a lane reset.
- In ``test=receive_faults`` only the first case starts from a chip reset;
  the later ones start from a ``realign`` with the clocks stopped.
- One seed; the cases were not run at gate level here (the sign-off's
  gatesim runs them on the netlists).
- Added ADC edges and lanes a whole bunch early (design review L1 and L2)
  have no test.
