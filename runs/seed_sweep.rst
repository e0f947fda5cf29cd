Seed sweep of the lane and top testbenches
==========================================

We ran every lane bench test at seeds 1 to 240 and every top bench test at seeds 1 to 40,
each at +300 and -5,300 ppm, twice: on the depth-12 design with the lane bench as it
stood, and on the depth-16 design with the bench fixes described below. ``make sweep``
(``flow/sweep.mk``) runs the whole set six jobs at a time on six processors, and
``scripts/sweep.py`` writes ``build/sweep/summary.rst`` with one row per test and ppm. A
run fails on a ``BENCH FAIL`` line, on a nonzero exit or when it prints no result line. The
lane bench takes the seed both as ``+seed`` and as the simulator seed.

The lane tests listed at 0 ppm (``workload`` and ``saturate``) run at +300 and -5,300 ppm
as well, since neither depends on equal clocks. The top tests listed as ``mixed`` keep that
run, in which the odd lanes are slow and the even lanes fast, and add the two single rates.
The fill columns give the lowest and highest ``EB_FILL`` over all runs of a row, from the
bench's ``eb_fill_min`` and ``eb_fill_max`` figures. Tests that do not poll ``EB_FILL``
(``phases``, the reset tests, ``saturate``, ``fail_lost`` and the top) have none.

Conditions
----------

======= ========================== ========== =================================== ==========
sweep   commit                     EB_DEPTH   EB_LEVELS written (LOW, TARGET,     lane bench
                                              HIGH)
======= ========================== ========== =================================== ==========
before  ``6771440``                12         6, 8, 10 (``prbs8``: 4, 6, 6)       committed
after   ``5eaafe5``                16         10, 10, 11 (``prbs8``: 10, 10, 10)  this record
======= ========================== ========== =================================== ==========

Both sweeps ran from a copy of the named commit, so that edits made elsewhere in the
meantime did not reach them. The after sweep used the lane bench files and
``designs/pgen_lane.json`` of this record on top of ``5eaafe5``, which contains the
change to a 16-word buffer with reset levels of 10, 10 and 11 and the regenerated cases.

Results
-------

===== =========== ===== ==== ============= ============ =========== ==========
bench test        ppm   runs failed before failed after fill before fill after
===== =========== ===== ==== ============= ============ =========== ==========
lane  workload    300   240  0             0            1 to 9      4 to 11
lane  workload    -5300 240  45            0            1 to 8      5 to 10
lane  vectors8    300   240  0             0            5 to 7      8 to 10
lane  vectors8    -5300 240  0             0            4 to 7      8 to 9
lane  long130     300   240  0             0            1 to 9      4 to 11
lane  long130     -5300 240  0             0            1 to 8      5 to 10
lane  phases      300   240  33            0            -           -
lane  phases      -5300 240  68            0            -           -
lane  prbs8       300   240  0             0            2 to 6      8 to 10
lane  prbs8       -5300 240  0             0            1 to 5      7 to 9
lane  prbs130     300   240  0             0            1 to 9      4 to 11
lane  prbs130     -5300 240  4             0            0 to 9      3 to 10
lane  skp24       300   240  -             0            -           4 to 11
lane  skp24       -5300 240  -             0            -           3 to 10
lane  reset_core  300   240  0             0            -           -
lane  reset_core  -5300 240  0             0            -           -
lane  reset_rx    300   240  0             0            -           -
lane  reset_rx    -5300 240  0             0            -           -
lane  saturate    300   240  0             0            -           -
lane  saturate    -5300 240  0             0            -           -
lane  fail_lost   300   240  0             0            -           -
lane  fail_lost   -5300 240  0             0            -           -
top   workload    mixed 40   0             0            -           -
top   workload    300   40   0             0            -           -
top   workload    -5300 40   0             0            -           -
top   skew skew=7 300   40   0             0            -           -
top   skew skew=7 -5300 40   0             0            -           -
top   skew skew=8 300   40   0             0            -           -
top   skew skew=8 -5300 40   0             0            -           -
top   swap        300   40   0             0            -           -
top   swap        -5300 40   0             0            -           -
top   fail        mixed 40   0             0            -           -
top   fail        300   40   0             0            -           -
top   fail        -5300 40   0             0            -           -
top   reset_core  300   40   0             0            -           -
top   reset_core  -5300 40   0             0            -           -
top   reset_apb   300   40   0             0            -           -
top   reset_apb   -5300 40   0             0            -           -
top   reset_rx    mixed 40   0             0            -           -
top   reset_rx    300   40   0             0            -           -
top   reset_rx    -5300 40   0             0            -           -
===== =========== ===== ==== ============= ============ =========== ==========

The before sweep took 54.9 minutes for 5,560 runs and the after sweep 51.0 minutes for
6,040 runs, which include the new ``skp24`` test. At both commits the top bench reads no seed,
and its 40 runs of one setting gave identical logs, so its rows show one run each 40 times
over. From ``e628377`` on it draws its pclk and receive clock phases from ``+seed``, which
the sweep now passes to both benches. A top sweep at ``e628377`` (lane RTL as at
``5eaafe5``) passed all 760 runs at the same settings in 24.3 minutes.

New and changed tests of release 1.0.1
--------------------------------------

The top bench's ``skew_ports`` and ``fail_ports`` draw the pclk and receive clock phases from
``+seed`` and judge only ports and registers (review row S10). The lane bench's ``reset_rx``
gained the first-comma trials (S11) and ``fail_lost`` the start whose expect queue runs dry
in mid-run (S13). Each was swept on its own at the commit named, four jobs at a time on four
processors, with ``make sweep SWEEP_TESTS=...``:

===== ================ ===== ==== ====== ============= ========================================
bench test             ppm   runs failed commit        sweep
===== ================ ===== ==== ====== ============= ========================================
top   skew_ports       mixed 40   0      ``d9c7aa5``   ``SWEEP_TESTS='test=(skew_ports|fail_ports)'``
top   skew_ports       300   40   0      ``d9c7aa5``   the same
top   skew_ports       -5300 40   0      ``d9c7aa5``   the same
top   fail_ports       mixed 40   0      ``d9c7aa5``   the same
top   fail_ports       300   40   0      ``d9c7aa5``   the same
top   fail_ports       -5300 40   0      ``d9c7aa5``   the same
lane  reset_rx         300   240  0      ``2f41419``   ``SWEEP_TESTS='test=reset_rx'``
lane  reset_rx         -5300 240  0      ``2f41419``   the same
lane  fail_lost        300   240  0      ``2f41419``   ``SWEEP_TESTS='test=fail_lost'``
lane  fail_lost        -5300 240  0      ``2f41419``   the same
===== ================ ===== ==== ====== ============= ========================================

The top sweep took 13.6 minutes for 240 runs, the lane sweeps 3.6 and 2.2 minutes for 480
runs each. Over the 120 ``skew_ports`` runs the lanes aimed within the deskew FIFO's reach
landed 1 to 6 words ahead of the release and the overflowed ones 9 to 12 (from a copy of the
bench that read the lanes' insides, which the bench itself may not do). Over the 120
``fail_ports`` runs the stalled phase kept 553 to 774 records and lost 568 to 789 at the top.
The other tests and the fixed-phase ``skew`` and ``fail`` runs are unchanged since the sweep
above, so they were not swept again.

Causes and fixes
----------------

**The far end's latency was taken as settled too early.** The far end steers its loop
latency at every SKP set or block by adding or dropping K28.0 symbols or groups of 0xAA.
After each change the bench waited until the far end's fill read within 50 bits of the
target. In 128b/130b mode that fill moves by a whole block between writes, so the wait
ended on a lucky sample while the latency was still well off. In instrumented runs at
depth 16 (ten seeds each of ``phases``, ``long130`` and ``workload``), the fill at the far
end's marker lay between roughly 130 bits below and 90 bits above the target, up to three
cycles either way. The start then put the marker early or late, the retry moved the far end by the
whole miss, and the next start could miss the other way. The bench now waits until the far
end passes a SKP set or block without a change, and in the same runs the fill at the
marker then stayed within 60 bits of the target. The ``phases`` test also resets the
receive side with extra bits in the far end before each segment. It now waits there as
well, since the far end holds those bits until its SKP blocks have taken them out, and
before that the first start after a reset often came 5 or 6 cycles late.

**The release window was narrower than the deskew FIFO.** The deskew FIFO holds the marker
and seven words, so the marker may reach its head one to seven cycles ahead of the edge
that samples the release. The bench accepted one to five and aimed at three. With the far
end settled, the marker still arrives over a range of about five cycles, because the
elastic buffer's fill and the marker's write gap move it from start to start. The bench
now aims at four and accepts the full range. The checks at the release are unchanged:
``bond_ready`` must be high at the release edge and STATUS must match the model, which
includes the deskew overflow bit. In the after sweep the marker arrived 1 to 7 cycles
ahead of the release edge in all 6,724 releases, of which 44 used the sixth or seventh
cycle. Repeated starts fell from 1,930 to 4, and no test ran out of starts
(before, ``no start put the marker at the deskew head in time for the release`` ended 22
runs of ``phases``).

**``phases`` assumed a fixed block count from start to marker.** The test times each start
so that the marker lands at one of the five block phases after lock that it has not yet
seen. It counted blocks at the far end's output and kept the smallest count from start to
marker seen so far. That count includes the far end's latency, which ``play()`` changes
between segments, so the smallest count was often one block short and the same phase came
back until the watchdog or the segment limit ended the run. That accounts for 31 of the 33
``phases`` failures at +300 ppm and 45 of the 68 at -5,300 ppm, each after 8 to 14
segments. The far end now numbers the blocks as they
arrive, the marker keeps its number on the way out, and the start is timed by that count
in the cycle after a block arrives. The count from start to marker is then set by the
transmitter alone, and the latest single start gives it. In the after sweep every
``phases`` run covered the five phases in five segments, except four at -5,300 ppm whose
repeated start landed on a phase already seen and which took six.

**A missed start costs a whole program.** A start that misses is left to run out before the
next one. The ``workload`` program is long, so at -5,300 ppm two repeated starts ran past
the 60,000-cycle watchdog (45 runs). With the causes above fixed, the after sweep repeated
no ``workload`` start.

**Depth 12 had no margin.** ``test=prbs130,ppm=-5300`` failed at seeds 22, 47, 93 and
179, and ``test=phases,ppm=-5300`` at seeds 133 and 164, each with an elastic buffer
underflow (STATUS 0x805 or 0x4805) or a fill of 0 (``elastic buffer fill 0..9 outside
1..12``). ``test=phases,ppm=300,seed=125`` failed in the expect queue instead::

   BENCH FAIL test=phases,ppm=300,seed=125: cycle 8191: bit errors 6005, model 28
   BENCH FAIL test=phases,ppm=300,seed=125: cycle 8191: fail record 9 taken in cycle 7466 is 2000bda396ae7dac, model 2001b50080000000

There the add after the marker had refilled the buffer to a seen fill of 7 just before the
release, so the queue started at 7 words with the buffer at the top of its band. Over the
next two SKP intervals the fill drained to 4 without reaching an add point below LOW, and
with the SKP block transient that took the queue to 0 at cycle 7464. The far end made no
change in that time. The received word that found the queue empty was not compared, and
every later word was compared one word off. STATUS does not show that underrun, because
the model expects ``expect underrun`` at the end of every run, but the counters and the
fail records do. These are the cases that the 16-word buffer with levels of 10, 10 and 11
was made for, and all of them pass in the after sweep.

**New test ``skp24``.** A far end that has added two groups of 0xAA sends every SKP block
at 24 bytes. ``+test=skp24 +case=prbs130`` runs the ``prbs130`` case with the far end's
PRBS31 source fixed at five groups a block, and leaves out the link checks (bad headers,
slip search, marker train) that ``prbs130`` already makes. Over 240 seeds at -5,300 ppm the
seen fill stayed between 3 and 10, as the specification derives for this case, and the
bench's floor of TARGET - 7 = 3 was reached but not passed. At depth 12 the same test
reached a seen fill of 1 at seed 22.

Bench constants
---------------

The bench takes LOW, TARGET and HIGH from a read of ``EB_LEVELS`` after the case's writes,
so a case that leaves the reset values is also covered. The marker train writes TARGET
from that read instead of a fixed 8. The ``EB_FILL`` trace checks against
``pgen_pkg::EB_DEPTH``. No other bench constant depended on the depth or the levels.

Committed runs
--------------

``designs/pgen_lane.json`` gains four runs: ``+test=phases +ppm=300 +seed=6``,
``+test=phases +ppm=-5300 +seed=9``, ``+test=prbs130 +ppm=-5300 +seed=22`` and
``+test=skp24 +case=prbs130 +ppm=-5300``. They add about 15 seconds. The sweep also runs
a fixed list of seeds that failed before (``KNOWN_SEEDS`` in ``scripts/sweep.py``), so
that a sweep over fewer seeds still covers them.

Not checked
-----------

Up to ``5eaafe5`` the top bench gave the same result at every seed, so the before and
after top rows add no coverage beyond one run per setting. The sweeps ran in the simulator of record only. The sixteen committed
lane runs also passed in Verilator with the fixed bench at depth 16, but the seed sweep did
not run there.

Top bench at the release
------------------------

The top bench of ``e628377`` read the lanes' and the fail log's insides to judge the skew and
fail tests, which the sign-off command does not allow a bench, and its netlist runs could not
build. At ``6f94366`` those probes are gone, and the ``skew`` and ``fail`` tests keep their
fixed clock phases at every seed: with phases drawn from the seed and only the ports to
judge by, ``skew`` with 8 words failed at seeds 9, 19 and 27 of 40 and ``fail`` at seeds 4
and 32 of 40, both at -5,300 ppm, from the tests' own assumptions (see the README's known
weaknesses). The other top tests draw their phases as at ``0e6c1e0``, where each passed 40
of 40 seeds at +300 and -5,300 ppm. At ``6f94366`` the 280 runs of ``skew`` (7 and 8 words)
and ``fail`` over seeds 1 to 40 at +300, -5,300 and mixed ppm all passed, each seed
repeating the same run.
