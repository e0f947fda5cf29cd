Landing checks
==============

``make ci`` (through ``.ci/run``) was run in a fresh clone of the repository with the working
tree's files laid over it, as they would land, with an empty home folder::

   env -i HOME=/tmp/emptyhome PATH=$PATH CI=true bash .ci/run

The last run passed in 462 s (7.7 minutes) at a load of about 8, and an earlier one in 529 s
at a load of about 15:

=========================================================  ===========  ==========
step                                                       result       time
=========================================================  ===========  ==========
lane: lock, design, bench (16 runs), mutants               PARTIAL      about 190 s
top: lock, design, bench (20 runs)                         PARTIAL      about 75 s
lane: synthesis, floorplan, global placement, stop checks  passed       about 60 s
lane: floorplan check on the global placement              passed       2 s
lane: synthesized netlist proved equal to the RTL          passed       under 1 min
lane: early sign-off on the global placement               PARTIAL      123 s
top: synthesis, floorplan, placement on the stand-in       passed       about 30 s
top: stop checks, floorplan check, early sign-off          PARTIAL      about 90 s
=========================================================  ===========  ==========

The lock check is not applicable in a clone that has no locked files beside it. In the last run
one row of ``signoff/pending`` was taken out of the clone: it names a lane bench run that the
lane bench in the working tree now passes, and sign-off fails such a row (``nothing fails under
the pending row ...: remove the row``). The top is placed on the stand-in abstract in CI, since
the lane's views come from its routed layout, which CI does not build.

Stop checks
-----------

``scripts/check_stage.tcl`` stops a layout stage on a constraint that matches nothing, an
untimed endpoint, a macro that is not fixed, leaves the core, sits off the manufacturing grid
or overlaps another, and a supply pin on no supply net or a supply net in more than one piece.
CI runs it on the lane's global placement (the grid traced without the cells, which stand off
their rows until detailed placement), and the top flow runs it after every placement. Each
check was seen to fail on a damaged input:

=====================================================  ===========================================
damaged input                                          message
=====================================================  ===========================================
lane SDC with a false path to ``u_nosuch/D``           ``FAIL constraint: ... pin 'u_nosuch/D' not
                                                       found``
lane SDC without its output delays                     ``FAIL untimed: bond_ready`` and 153 more
lane database with one cell's VDD pin cut              ``FAIL supply: _25731_/VDD is on no POWER
                                                       net``
top database with one SRAM moved onto its partner      ``FAIL macro u_bank0.u_buffer1.u_ram
                                                       overlaps u_bank0.u_buffer0.u_ram``
the same SRAM left PLACED rather than fixed            ``FAIL macro u_bank0.u_buffer0.u_ram is
                                                       PLACED``
top SDC without the fail stream's output delays        ``FAIL untimed: fail_data[0]`` and 64 more
(stand-in lane, no view)
=====================================================  ===========================================

Where a hard block has no timing view, its own pins and the endpoints that only its outputs
reach are left out, and the check says so. The first CI run on the stand-in failed on 336 such
endpoints (``scan_out[2]`` and the other ports behind the lanes), which is why.

The same check found that the placed top had 5,108 supply pins on no net (scan flops and
placement buffers), which ``runs/top_place_lane_view.rst`` describes.

The top's mutants
-----------------

The top's mutants were first left out of ``make ci``, because the top bench passed but did
not catch enough of them. The first run drew mutants over the
whole design, the lane's modules included, took 1,926 s and caught 18 of 30 and 5 of 20. The
lane has its own bench and mutant check, so ``signoff/pgen_top.toml`` now keeps ``pgen_lane``
free of mutants at the top. The run then took 219 s and caught 21 of 30 (85% needed) and 11
of 20 in control logic (70% needed). Twelve of the 18 survivors lie in ``fail_log.sv``,
for example::

   survivor 18 (all): rtl/fail_log.sv:97: u_fail_log.drain_empty stuck at 0 in
      'drain_empty && (collect_count_next != 9'd0)', in the logic of u_fail_log.swap
   survivor 97 (control): rtl/regs.sv:186: u_regs.start_pulse stuck at 0

The others are in ``apb_slave.sv`` (2), ``regs.sv`` (2), ``fill.sv`` and ``sram_256x64.sv``.
They are for the bench to answer.

The bench then gained checks of the APB phases and wait states, of a stalled fail record,
of the log swap over five stalled rounds, of fill beat spacing and of every register field.
With them the top's mutant check passes, 30 of 30 and 19 of 20 at seed 1 and 28 of 30 and
20 of 20 at seed 2, and ``make ci`` runs it together with coverage on both levels.

Lane rules started from the top
-------------------------------

The top flow listed the lane's view files as prerequisites. Once the lane flow gave those
files rules of their own, ``make top_place`` started the lane's tree, routing, final and view
stages in ``build/lane``. The top now keeps a stamp of the views' content
(``build/top/lane_views.sha``) and names the files only in its recipes, so no top target can
start a lane stage. ``make -n top_place`` lists no lane step.

Not checked in CI: the lane past global placement, the top's tree and routing, and the
top's mutants.
