Elastic buffer depth
====================

``EB_DEPTH`` is the one sizing constant of the lane. We synthesized the lane at three
depths with ``make synth`` on the same RTL (16-word expect queue, guarded gearbox
remainder) and read the cell count from the synthesis log.

=========== ========= ========== =============
EB_DEPTH    cells     registers  area (um2)
=========== ========= ========== =============
12          25,560    6,849      4,035.1
14          27,385    6,943      4,134.1
16          27,268    7,037      4,184.2
=========== ========= ========== =============

A depth of 14 costs more than 16, because a pointer of 28 codes needs a compare and a
wrap that a power of two does not. The plan asks for the depth that brings the lane
nearest 26,000 cells, which is 12 (1.7% under). All twelve lane bench runs pass at 12,
including the 128b/130b runs at +300 and -5,300 ppm and the free-running PRBS31 far end
whose SKP blocks take every length from 8 to 24 bytes. The lowest fill seen in those runs
is 1 word (``FIGURE eb_fill_min``), the same as at 16, because the bench programs the same
``EB_LEVELS`` at both depths. That minimum leaves no margin, so the 24-byte SKP block case
at -5,300 ppm stays a listed weakness of this depth.
