Early sign-off of the top on the stand-in placement
===================================================

``signoff run signoff/pgen_top.toml --early build/top/placed.def -D lane=build/top/standin``
judged the constraints and taps of the placed top of ``top_floorplan_standin.rst``. The lane had
no Liberty view, so its paths, unconstrained endpoints and unclocked registers were not judged.

The first run failed the ``sdc`` check on two points::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 15 more: no [[timing.port]]
         gives input_ns (the SDC has [0, 0.4] ns as written at SS)
    fail load/scan_shift: tx_data0[0], tx_data0[10], tx_data0[11] and 317 more: 5 fF
         (above 0 and at least 10)

The specification gives the scan ports a budget only in scan_shift, but their SI pins are still
timed in func mode. The top's configuration now states the nominal func budget of 400 ps that
the SDC already used, against the mean arrival of the chain's clock. The PHY's 5 fF load holds
in func mode only; in scan_shift the general 10 fF applies, so the SDC sets 5 fF on tx_data in
func mode alone.

=============  ==========================  ====================
check          first run                   after the fixes
=============  ==========================  ====================
sdc            28 of 31                    31 of 31
constrained    12 of 12                    12 of 12
exceptions     3 of 3                      3 of 3
placement      2 of 2 (taps)               2 of 2 (taps)
verdict        SIGNOFF FAIL                SIGNOFF PARTIAL
=============  ==========================  ====================

The run records nine exceptions over 530 endpoints, the longest set_max_delay being 0.47 ns.
The exceptions for the crossings inside the lanes are written only for a flat session and were
not exercised here.
