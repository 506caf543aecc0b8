S18: release run of release 1.7
===============================

S18 is ``make signoff`` in a fresh clone of commit 3d00fb3 with an empty build folder (a link to an empty folder under
``/var/cache``), eight layout threads, four for our checks and six sign-off jobs, as in S16 and S17. Its scripts are
those of commit c405073, which starts the 256-bit derivative's lane once the 2:1 block is routed (in S17 the machine
ran out of memory with all four lanes routing from the start); the documents of commit 3d00fb3 change no script. A
first start of S18 from commit 62ffd50 was lost with its machine before it ended and left no result.

S18 took 156 minutes (9,331 s), and make ended with exit status 2: the 256-bit derivative's arc table failed, as in
S17 and trial A12, and nothing else did. Every own check passed and every failing twin failed (the log holds 43
"as expected" lines), the arc table's twin included, which S17 had not run.

Rebuilds
--------

Every database that stands released kept its checksums: R15 ``6_final.v`` 118cb25d... and ``6_final.def``
93e68017...; the 1 GHz bin's rounds 5, 10 and 11 40c73c96..., f4ff19c9... and cdb4e4a3...; the 3:2 derivative F9
aacdd843... and its revision E6 6023e996.... The 256-bit derivative's final DEF and netlist (ee084e7d...,
78bb73bd...) are S17's, so layout W7 rebuilt from clean to the same database twice.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dsc_eco900 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_eco1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_3x2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_3x2_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_w256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 900 MHz configuration's frozen check was tried again and stopped on its 'tool:' row as before::

    OPEN  frozen       0 of 1 items passed, 13 s
            error run: frozen.start is the final layout itself [open: tool: ...]

and our touched-cell check stood in (passed; its twin failed on a moved cell). The 2:1 block's routing check, which
ended for want of memory in S17, passed (6 of 6 items).

The 256-bit derivative
----------------------

W7's figures are S17's. Sign-off command: setup +36.7, +159.7 and +222.2 ps and hold +34.7, +20.2 and +12.4 ps at SS,
TT and FF (the worse mode); IR drop 1.89% at worst; 88.1 mW in the workload, 76.5 mW of it in the SRAMs; clock skew
31.2 ps, port skew 16.0 ps. Our checks: flat timing setup +31.7 ps at SS and hold +15.2 ps at FF; SLVT 9.8%;
utilization 51.8% with the pool and 51.5% without; port bands (11 fences, 2,109 cells, the farthest reaching 27.54 um
in); scan chains, scan shift, four-state reset, patch proof; pins 1,652 against 1,652 with 0 differing, and the pin
check's twin failed on ``core_clk`` alone.

The arc table failed with the same count and the same worst arcs as in S17::

    arcs worse by more than 20 ps: 679
    result FAIL
    FAIL arc ret1_data[46] clock_to_out_max model_ss: R15 401.6 ps, dsc_w256 469.2 ps, 67.6 ps worse
    FAIL arc ret1_data[245] clock_to_out_max flat_ss: R15 643.6 ps, dsc_w256 708.5 ps, 64.9 ps worse
    FAIL arc lkp1_req[38] setup model_ss: R15 -20.9 ps, dsc_w256 37.0 ps, 57.9 ps worse

Its twin passed R15 against itself and failed on the worsened arc alone::

    FAIL arc ret0_valid clock_to_out_max model_ss: R15 386.5 ps, twin 411.5 ps, 25.0 ps worse
    the arc table passes the reference against itself and fails on the worsened arc alone, as expected

Memory and time
---------------

A sampler of ``free`` every 30 s, outside the make run, read at most 46.4 GB in use of the machine's 47 GB (06:05,
with the sign-off runs of ``dsc``, ``dsc_3x2``, ``dsc_3x2_metal_eco`` and ``dsc_w256`` and the 1 GHz bin's rounds
side by side), and about 44 GB at 05:36 and 06:43. The run ended, but with under 1 GB to spare: the margin is thin,
and a further lane or a development build beside it would run out again. The derivative's layout took 30 minutes
(synthesis 05:17 to hand-off views 05:47); the sign-off runs took most of the rest, ``dsc_w256``'s 5,449 s and
``dsc``'s 5,385 s, against 75 minutes for the whole of S17. Why the sign-off runs took this long was not looked
into.
