Runs r016 to r018: release 1.1 rebuilt, the B2 functional ECO signed off, and release 1.2
=========================================================================================

- Run r016, commit ``2dcc119``: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean checkout with an empty
  build folder. The release's layout repeated r014's to the digit (``runs/signoff.csv`` came out unchanged), its
  ``signoff run`` passed 27 checks and ``make own-signoff`` 7 of 7. The ECO's sign-off failed on one check,
  ``record``, because ``runs/signoff.csv`` had no row for ``usb3_adapter_eco`` and the target passed ``--record`` to
  the release's run only. Commit ``611dfc5`` passes the sign-off arguments to both runs.
- Run r017, commit ``1358379``: the same target again, clean, with ``--record`` reaching both runs, then
  ``make handoff handoff-readback handoff-eco handoff-readback-eco``. Both sign-off runs passed, both own-check runs
  passed 7 of 7, and both sets of views read back with 0 pin differences. The whole target took 77 minutes.
- Run r018, commit ``238bbe7``: ``make signoff-eco ECO_SIGNOFF_ARGS=--record`` and ``make own-signoff-eco`` from the
  project folder on r017's build, after the bench groups of review rows E1 and E3 joined the ECO's bench patch and
  their goals joined the ECO's configuration. The RTL patch was unchanged, so the ECO's synthesis and layout were
  not redone and r017's layout is the one signed off. The ECO's rows of ``runs/signoff.csv`` are r018's, and the
  release's rows, which r017 wrote again, are unchanged since r014.

Report lines
------------

Run r017::

    SIGNOFF PASS usb3_adapter: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    7 passed, 0 failed
    SIGNOFF PASS usb3_adapter_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    7 passed, 0 failed

Run r018::

    SIGNOFF PASS usb3_adapter_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    N/A   record       36 figures were written to runs/signoff.csv, not compared
    7 passed, 0 failed

The ECO
-------

``eco/b2_resend_left.patch`` adds seven registers to the west packer and the local retry, so that a resend counts
as sent once the ``west_tx`` word with its last byte has been taken. The equivalence checker found 274 points that
differ in function, and the cone search mended all of them at five release pins with 27 new cells. The layout
script placed the cells in gaps with every release cell locked, added a tap buffer on each of the 29 release nets
that the new logic reads, removed three cells that the patch left unread, and routed 111 nets again. Setup at the
slow corner was then -52.5 ps by the script's own extraction, on the new ``leaving`` register's path into the copy
tracker. One repair round with no cell moved and no clock change took it to +8.1 ps and routed 24 more nets. Both
proofs passed: the patched netlist against the patched RTL, and the layout against the patched netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r017)
     - ECO (r017)
   * - setup slack, ``func``, SS / TT / FF
     - +23.4 / +155.3 / +209.9 ps
     - +16.1 / +154.6 / +210.4 ps
   * - hold slack, both modes, SS / TT / FF
     - +35.9 / +16.7 / +9.4 ps
     - +35.9 / +16.7 / +9.4 ps
   * - setup slack, ``shift``, SS
     - +619.0 ps
     - +619.0 ps
   * - ``clk`` port skew at SS in ``func`` (at most 40 ps)
     - 14.0 ps
     - 14.1 ps
   * - clock-pin slew at TT (at most 60 ps)
     - 31.8 ps
     - 40.3 ps, at the new ``hold_resend`` register
   * - SRAM leads at SS (own report, 15 to 45 ps)
     - 18.3 to 36.3 ps
     - 18.3 to 36.3 ps
   * - cells added, removed, resized, moved
     -
     - 63 (27 of the cones, 7 registers, 29 taps), 3, 0, 0
   * - placed cells, cell area
     - 66,147, 10,719.5 um2
     - 66,207, 10,726.2 um2
   * - utilization at placement (53 +- 1%), routed
     - 53.86%, 56.66%
     - the release's placement is kept; the new cells add 6.7 um2, 0.01 points at placement; 56.67% routed
   * - nets routed again
     -
     - 127 (111, then 24 in the repair round, counted once by sign-off)
   * - router violations; DRC markers judged; markers in the 17 rules not judged
     - 0; 0; 56,362
     - 0; 0; 56,144
   * - frozen check (ports, placement, clock tree, pins, pin order, outline, V7 to M9)
     -
     - 11 of 11, 0 changes outside the listed exceptions
   * - IR drop ``VDD`` / ``VSS`` / ``VDD_SENSOR``
     - 1.64 / 1.57 / 0.16%
     - 1.64 / 1.57 / 0.16%
   * - power at SS (SRAM share an estimate)
     - 181.9 mW
     - 182.0 mW
   * - wire length
     - 674,729 um
     - 677,393 um
   * - SLVT share
     - 10.01%
     - 10.00%
   * - synthesized cells of the RTL
     - 55,253
     - 55,041 (the patched RTL, synthesized alone; the ECO takes only its cones)

The ECO's worst setup path at SS in ``func`` runs from ``u_regenerator.u_up_scan.stage[1]`` to
``u_regenerator.u_copy_tracker.ports[1].balance[4]`` (+16.1 ps). Its worst hold path is the release's, from
``ring_in[2]`` at FF (+9.4 ps).

Run time
--------

In r017 the release took 5 minutes 49 seconds from the clean checkout to its GDS (synthesis, floorplan, placement,
clock tree, routing, the ECO stage and the GDS, at 8 threads). The functional ECO took, from the
end of the release's own checks to its proved GDS, at most 3 minutes 51 seconds: the patched sources and their
synthesis about 40 s, the point search 9 s, cones and layout 47 s, GDS 98 s and both proofs 37 s. The sign-off
runs took 27.5 minutes for the release and 32 minutes for the ECO.

Tests on the patched RTL
------------------------

Sign-off runs the bench, coverage and the mutant check on the patched RTL and every bench run on the ECO's two
netlists. In r018 all twelve bench runs passed on the patched RTL, and the gate simulation passed 24 of 24 on the
patched synthesis and the ECO's final netlist. The stall sweep ran 578 cases and resent no copy after a read had
counted its release, the group of row E1 ran 15 retries and that of row E3 put 7 LRTYs in one word with their
resend. Coverage of the patched RTL was 100% of lines (2,099) and 99.9% of branches (887 of 888, the one left out
being ``rtl/link_responder.sv:188``'s else), against 99.8% and 99.8% for release 1.1. The mutant check drew the
same 30 and 20 mutants and caught 29 and 18, as for release 1.1. The survivors are the same three (26, 91 and 105),
so the patch brought no new survivor.

On release 1.1's RTL with the bench patch, the stall sweep fails in 117 cases, first with::

    ERROR cycle 29482: stall from 8 for 25 cycles: hsn 4 resent at cycle 29341 after STORE_ERRORS counted its release at cycle 29337

and the groups of rows E1 and E3 fail first with::

    ERROR cycle 1217: two stalls, silent, read at 0, first stall 0 longer: STORE_ERRORS read 2 at cycle 1087, 64 past the timeout of hsn 0, expected 0
    ERROR cycle 995: follower sent -2 cycles after the LBAD: the word after the LRTY has byte enables ffff, sop 0 and eop 0

These runs are described in the test plan's section on the retry toward the host.

What was not checked
--------------------

- Sign-off's DRC deck ran on 98 of the die's 486 windows in each run, and markers in 17 rules that stock blocks
  break too were not judged.
- The SRAMs and the sensor are black boxes in DRC and LVS, and their timing views are typical only, so paths through
  them are estimates, as is their power.
- The lock check is not applicable in a checkout outside the project folder, where r016 and r017 ran. Run r018 and
  the release bars below ran from the project folder.
- ``rtl`` compares with ``scan_en`` and ``scan_mode`` at 0 and leaves 173 of 43,817 compare points of the ECO to
  random cycles.

Release bars
------------

From the project folder on r017's build, after the ECO's rows were recorded (commit ``b1ed07a``)::

    SIGNOFF PASS usb3_adapter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS usb3_adapter_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release's record check compared 34 figures with ``runs/signoff.csv`` and the ECO's 38 items, each within 2%.
