Release 1.0.1: port-only bench tests, the surviving mutants and flat timing's reference
=====================================================================================

Release 1.0 left four items of its benches open: two top tests that passed only at fixed
clock phases, a lane mutant without a test, a top mutant whose equivalence was only
expected, and a lane model that could not predict an expect underrun in mid-run. Release
1.0.1 closes them and references flat timing's port budgets as the interface defines them.
None of the new tests found a fault in the RTL, so the layout of 1.0 stands unchanged and
no functional ECO was needed: a clean checkout of the release commit rebuilds the same
netlists, DEFs and parasitics bit for bit (the GDS files differ only in their header dates,
and KLayout's layout compare finds their geometry identical).

Bench tests
-----------

The top bench's new ``skew_ports`` and ``fail_ports`` tests draw the pclk and receive clock
phases from ``+seed`` and read only ports and registers (review row S10). ``skew_ports``
first aims every lane two to five words ahead of the release, so that all eight must bond
and compare the whole program with the model's counts, then spreads the markers 15 words
apart, where each lane's ``BOND_STATUS`` and comparing bits and its late or
deskew-overflow bit must match its aim and no joint release may happen. The far end holds
its delay only to a word, so every lane is aimed two words clear of the window's edges.
``fail_ports`` counts the failing words from its own stimulus and plays three phases: two
with the fail log held from reset, where the interface fixes the round-robin merge order,
and one with the fail stream stalled and throttled, where records are lost at the top and
in the lanes. Every record must arrive once or be counted lost, with ``FAIL_KEPT`` + top
``FAIL_LOST`` + the lanes' ``FAIL_LOST`` equal to the failing words, and each lane's records
must keep their order. Seventeen planted bench faults each failed the test, and the
three faults planted in ``skew_ports`` (a lane aimed outside the window, the late and
overflow expectations swapped, the far lanes moved inside the reach) each failed it too.

The lane bench's ``reset_rx`` now ends with three first-comma trials (S11), and
``fail_lost`` with a start whose expected words end in mid-program (S13). The comma trials
caught the sign-off command's mutant ``rtl/rx_align.sv:106`` only once the first comma's
delay after the reset was varied by a cycle. In the command's netlist the inverted bit
also feeds the register's own hold path, so it toggles in every cycle without a comma, and
a single trial at 40 cycles met it at the parity where it locks on the third comma, as the
design does. The same bit inverted in the RTL, where the hold keeps it, was caught by the
single trial. After the change the command's mutant fails in the trial at 41 cycles.

The register file's surviving mutant
------------------------------------

``rtl/sync_bit.sv:13`` without its reset in ``u_regs.u_req`` is not caught and cannot be:
it is equivalent at the top's ports. Review row S12 gives the proof cycle by cycle, and
``make mutant_equivalence`` proves it with a miter and PDR from a start of zeros in about
half a minute. The proof needs the lane's side of the cfg bus: at the register file's own
outputs the mutant differs, because the edge at which the reset copies fall may load a
stale request into the unreset address and data registers, which the cfg copies show until
the next request. A run on those raw outputs must find that counterexample, and does (at
cycle 11). The team's equivalence tool proves the lane's half of the claim and gives no
answer on the register file's half within its search budget; ``tools/README.rst`` keeps
both verdicts.

Flat timing's port reference
----------------------------

The constraints place each port budget against the register nearest the mean arrival of
its clock (the sign-off command's helper). Each session sees a different set of registers:

=========================== ================================================ =================
session                     registers of ``clk_core`` in the mean            mean arrival (SS)
=========================== ================================================ =================
lane sign-off               the lane's own                                   not read here
top sign-off                the top's own, the lanes being abstracts         not read here
flat timing before (1.0)    the top's and all eight lanes', 40,275           386.0 ps
flat timing now             the top's own, 3,011                             363.9 ps
=========================== ================================================ =================

The flat session now narrows the helper's list to the top's own registers
(``scripts/flat_port_reference.tcl``) and writes the worst port paths under both
references. The worst one is the west-edge input ``fail_ready`` into
``u_fail_log.fail_data[13]`` at func SS:

============================================ ============ ========================
reference                                    slack (ps)   run
============================================ ============ ========================
flat, every register (as in 1.0)             +13.5        1.0 clean build, and now
flat, the top's own registers                +38.4        this release's own checks
top sign-off, lane abstracts                 +57.8        1.0 and this release
============================================ ============ ========================

The reference pin's late arrival moves from 414.4 ps to 389.5 ps
(``u_fill.wr_data[116]``). The 19.4 ps left between flat timing and the top's sign-off come
from the parasitics and the pin chosen. The sign-off command extracts the top itself from
the routed DEF (its configuration gives it no SPEF), and there the path from the port to
the D pin takes 383.7 ps, against 401.4 ps with the flow's SPEF in the flat session. Its
helper, which weighs every corner, picks ``u_bank1.stage_data[68]`` as the reference, at
385.8 ps late, against 389.5 ps in the flat session.

Sign-off
--------

Both levels were built from a clean clone of commit ``5297195`` with an empty build folder
(``make gds views top_gds``, eight threads), and ``signoff run --release`` was run on each,
with four jobs for the lane and eight for the top:

==================================== ========================= ========================
check                                pgen_lane                 pgen_top
==================================== ========================= ========================
verdict                              SIGNOFF PASS (29 checks)  SIGNOFF PASS (31 checks)
setup, hold (routed, worst mode)     +38.5 ps, +2.4 ps         +39.2 ps, +13.5 ps
IR drop VDD, VSS                     0.30%, 0.28%              1.03%, 1.52%
mutants, all and control             29 of 30, 20 of 20        29 of 30, 19 of 20
faults                               2 of 2                    2 of 2
record (``runs/signoff.csv``)        every figure as recorded  every figure as recorded
==================================== ========================= ========================

From the reports::

   pgen_lane  mutants control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   pgen_lane  100,control,caught,"test=reset_rx,ppm=300,seed=6","rtl/rx_align.sv:106: ..."
   pgen_top   note: survivor 10 (all): rtl/sync_bit.sv:13: u_regs.u_req.stage is never reset
   pgen_top   note: survivor 93 (control): rtl/apb_slave.sv:95: u_apb.down_count[2] inverted
   pgen_top   setup/func/SS 0.057755 ns (at least 0), fail_ready to u_fail_log.fail_data[13]$_DFFE_PP_/D
   pgen_top   levels pgen_lane pass build/signoff/pgen_lane/report.json says PASS

Every figure that ``runs/signoff.csv`` holds came out as recorded, so the record was not
written again. The own checks ran on the same build and all pass: scan flush (2 and 18
chains), four-state reset, flat timing in four sessions (setup +35.7 ps at func SS, hold
+13.5 ps at FF, every routed net annotated), the clock report (``clk_core`` 423.3 ps and
17.1 ps at SS), the Gray-bus report (168.5 ps and 10.4 ps at SS), SLVT share (0%), the lane
outline (1:2.999, 58.1%, channels 4.860 um), the transmit latency (6 cycles on every lane)
and the IR sum (1.33% and 1.80%). ``make ci`` passed from a clean clone of ``5297195`` in
17.8 minutes.

The first top run was started two seconds before the lane's and failed the check
``levels`` (``pgen_lane: no run of its own has judged this GDS``), because the lane's run
had not passed when the top's began. Its other 28 checks had passed when it was stopped.
The top was then run again after the lane's PASS, as ``make signoff`` orders them, and that
second run is the one above.

What was not run or stays open
------------------------------

* ``skew_ports`` tests a spread of three words within the reach, of the seven that the
  deskew FIFO holds, because every lane keeps two words clear of the window's edges. The
  edges themselves (0, 7 and 8 words ahead) are not tested at the ports.
* The stalled phase of ``fail_ports`` accepts any merge order between lanes, since the ports
  do not show when the lanes' records arrive, and can bound a lane's losses only from
  above, since the top's losses name no lane.
* The mid-run STATUS reads are in ``fail_lost`` only; they rely on a measured delay of about
  11 vectors from the transmit pin to STATUS, with a margin of 16.
* The register file's equivalence rests on PDR from a start of zeros and on the proof in
  S12; the team's equivalence tool did not decide it.
