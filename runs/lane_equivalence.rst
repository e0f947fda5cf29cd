Equivalence of the placed lane
==============================

The placed netlist (``build/lane/3_2_detail_place.v``, with scan flops, stitched chains,
repair buffers and taps) must match the lane RTL. Scan is held off (``scan_en`` = 0), and
``scan_out``, which the RTL ties low, is taken off both sides.

First attempts
--------------

The first run compared the placed netlist straight against a reference written from the
RTL in the working tree. The RTL changed between synthesis and the reference, and the run
reported a difference at ``fail_rec_data[62]``. Synthesis and the reference now read one
copy of the sources, taken at the start of the synthesis step.

The second run (registers free, no reset named) ended without an answer::

   Verdict: INCONCLUSIVE (exit 2): golden-x no relation between the registers was found;
   name the reset, which may be core_rst_n=0, rx_rst_n=0

The reference holds x where ``tx_gearbox.sv`` reads ``stream`` past its end (line 146),
so the job now takes such an x as free to match (``golden_x: dont_care``) and starts from
both resets. With that, the direct proof of the placed netlist against the RTL still ran
out of its budget, on that placement and again on the latest one::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its
   share at 2334 s; no-proof no relation between the registers was found

Two proofs
----------

The proof is now split in two. The synthesized netlist is proved against the RTL, with
registers free and the synthesis stages as hints, and the placed netlist is proved against
the synthesized one, register by register, which the kept register names allow. Both
passed on the same sources::

   synthesized against RTL:  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the
      certificate of mode replace, with registers free ..., assuming inputs held at
      constants: scan_en=0; the run starts from a reset ...: core_rst_n=0, rx_rst_n=0
   placed against synthesized:  Verdict: EQUIVALENT (exit 0): the Lean checker accepted
      the certificate of mode strict, register by register, assuming inputs held at
      constants: scan_en=0; ... instances dropped: 0 in the golden, 1892 in the candidate

========================================= ========================= ==========
proof                                     verdict                   wall time
========================================= ========================= ==========
placed against RTL, no reset named        INCONCLUSIVE (exit 2)     9.5 min
placed against RTL, reset, x free         INCONCLUSIVE (exit 2)     39 min
same, on the latest placement             INCONCLUSIVE (exit 2)     20 min
synthesized against RTL                   EQUIVALENT (exit 0)       under 1 min
placed against synthesized                EQUIVALENT (exit 0)       under 1 min
========================================= ========================= ==========

The dropped instances are the tap cells. What is not checked here: the scan path itself
(shift mode), glitches on clocks and resets, and the crossings, which the sign-off
crossing check covers on the layout.
