Functional ECO
==============

A functional change to the frozen release is made on the release's routed database, and the release's own RTL,
scripts and stages stay as they are. The change comes as patches in ``eco/``. We copy ``rtl/`` and ``tb/`` into
``build/eco``, apply every ``eco/*.patch`` there in name order with ``patch -p1`` (paths as ``git diff`` writes them
from the repository's root), and
synthesize the patched copy with the release's synthesis script. The points whose function differs from the release
are found by the equivalence checker, and their fan-in cones are copied from the patched netlist into the release's
final database, which is then legalized, routed again only where it changed, repaired, filled and written out.
The documents are changed in ``doc/`` when the ECO is released, since they describe the released design.

Targets
-------

.. list-table::
   :header-rows: 1

   * - make target
     - what it does
     - output
   * - ``eco-sources``
     - copies ``rtl/`` and ``tb/``, applies the patches, and writes the design description of the patched copy
     - ``build/eco/rtl``, ``build/eco/tb``, ``build/eco/design.json``
   * - ``eco-synth``
     - synthesis of the patched RTL
     - ``build/eco/synth/usb3_adapter.v``
   * - ``eco-points``
     - the points whose function differs between the release's final netlist and the patched netlist
     - ``build/eco/points.txt``
   * - ``eco-layout``
     - the cones, the changed layout and its GDS (``flow/eco_cones.py``, ``flow/functional_eco.tcl``)
     - ``build/eco/cones.tcl``, ``build/eco/pnr/final.{odb,def,v,spef,gds}``, ``eco.rpt``, ``frozen.toml``
   * - ``eco-equivalence``
     - the changed layout's netlist proved equal to the patched RTL
     - ``build/eco/equivalence/verdict.txt``
   * - ``eco-equivalence-fault``
     - the layout proof on a copy of the netlist with a changed register's data tied low, which must fail
     - ``build/eco/equivalence/fault``
   * - ``signoff-eco``
     - the sign-off command on ``signoff/usb3_adapter_eco.toml``
     - ``build/signoff/usb3_adapter_eco``
   * - ``handoff-eco``, ``handoff-readback-eco``
     - the hand-off views of the changed layout, written and read back as for the release
     - ``build/eco/handoff``, ``build/eco/views``

Each target builds what it needs, the release's layout included, and a stage is redone only when the content of its
inputs changes.

Changed points
--------------

A point is a register's data or a clock gate's enable, an output port or a macro input. The checker compares the
patched netlist with the release's final netlist, with registers paired by name and ``scan_en`` held at 0, and lists
every point that differs. The search stops on any register that has no partner, so each netlist first gets a plain
flop for every register that only the other one has. A patch that adds a register always needs this, and synthesis of
the patched RTL may also keep a different one of two equal or unread registers than the release did. Points on these
flops are passed over. They differ only because a plain flop has its data tied low and its clock on the port, while
the register that it stands for sits under a clock gate.

The step takes the checker's whole list of points, and fails when the report counts more points than it lists.

The patched netlist stands for the patched RTL here because the RTL reference does not name its registers as the
netlists do. The proof at the end closes the loop.

Cones
-----

``flow/eco_cones.py`` finds where the release must change and cuts the new logic out of the patched netlist as Tcl
lists (``build/eco/cones.tcl``). Both netlists are simulated on 8,192 random patterns, with registers, macro outputs
and input ports as inputs paired by name and ``scan_en`` at 0. A net of the patched netlist whose patterns a release
net carries is read from the release, and one whose complement a release net carries is read through a new
inverter. A constant is read only from a tie cell.

We mend the release where the change enters it, not at every point that the change reaches:

- A candidate gives the function of one patched net to the loads of one release net, either all of its loads or
  those in the fan-in of the points still to mend. The release net is one that holds the patched net's patterns when
  the new registers are held at 0, or one that feeds the patched net's driver.
- Each candidate is simulated on the release. The one that mends the most changed points and breaks none is kept,
  and the search goes on until every changed point agrees. Each changed point is a candidate of its own, so at worst
  the search ends with the plain cone of every point.
- The new logic of a candidate reads only release nets outside the fan-out of the chosen candidates, so that no loop
  can form. A new register may read any release net, since it breaks the loop.

The script stops when the simulation tells apart a point that the checker found equal. Patterns cannot prove two
nets equal, and a changed point that no pattern tells apart is taken on trust here, so the proof at the end decides.
Buffers of the patched netlist are left out, since the repair buffers the new nets for their own loads. New cells and
nets take the prefix ``eco_``, and registers keep their names from synthesis.

Layout
------

``flow/functional_eco.tcl`` starts from the release's ``final.odb`` and works in these steps:

- The fill is taken out, and its names and places are kept.
- The new cells are created. Registers take the scan twin of their cell.
- Each release net that new logic reads gets a buffer of its own beside its driver (``eco_tap_*``). Without these, the
  new loads and their wires slow release paths through weak flop outputs, which the repair cannot mend while it holds
  the release's cells.
- The release pins that the search chose are joined to the new logic, and cells left with no load are removed back
  through their inputs. A register is removed only if the patched netlist lacks it, and its scan chain is closed
  around it.
- Each new cell starts at the mean place of what it joins. A new register takes the clock leaf of the nearest flop
  under the same port or clock gate and enters that flop's scan chain just ahead of it, so no chain changes its end.
- Every release cell is locked around the legalizer, the nets whose pins or cells changed lose their wires, and they
  are routed again by an incremental global route and the detailed router.
- Setup, hold, slew and capacitance are repaired with every release cell held as it is, no cell moves and no change to
  the clock tree, and the touched nets are routed again.
- Each release filler comes back under its own name where no new cell covers it, and the gaps are filled under the
  prefix ``eco_``.

``build/eco/pnr/eco.rpt`` gives the timing before and after each round, the router's violations, the cells added and
removed, and the run time.

Equivalence
-----------

The changed layout's netlist is proved equal to the patched RTL in two proofs that chain: the patched netlist against
the patched RTL, guided by its synthesis stages, then the changed layout against the patched netlist. Both must pass.
A single proof of the layout against the RTL found no relation between the registers within its 600 s.

Sign-off
--------

``signoff/usb3_adapter_eco.toml`` includes the same locked limits and power sources as the release's configuration.
Its design is the patched copy (``build/eco/design.json``), its synthesized netlist the patched one, and its layout
the ECO's. The ``[frozen]`` table starts from the release's ``final.def`` and keeps the ports, the placement of every
release cell, the clock tree, the pins, their order and the outline, and the layers V7 to M9, which hold only the
power grid. The exceptions are written by the layout into ``build/eco/pnr/frozen.toml``, which the configuration
includes: the new registers, which join the clock tree, and the release cells that were removed. New cells in gaps
move no release cell, so they need no entry.
The configuration therefore reads only after ``make eco-layout``.

Its own goals bound the cells added and removed, and the figures of the bench's stall sweep (``bench_stall_cases``
and ``bench_stall_resent_after_release``), which only the patched bench reports.

What has been run
-----------------

Review row B2
~~~~~~~~~~~~~

``eco/b2_resend_left.patch`` is release 1.2. In run r017, ``make signoff`` from a clean checkout rebuilt release
1.1's layout, took the patch through the layout, both proofs and the ECO's sign-off, and ran the own checks on both
layouts. Of the 313 points that the search listed, 274 differ in function and 39 come from pairing by name. Three
patched nets on five release pins mended all of them, with 63 cells added and 3 removed, and no release cell moved
or resized. Both sign-off runs gave SIGNOFF PASS, setup at SS went from +23.4 to +16.1 ps and hold at FF stayed at
+9.4 ps, and the own checks passed 7 of 7 on each layout, the scan shift simulation included. Run r018 signed the
same layout off again with the bench groups of review rows E1 and E3 (SIGNOFF PASS, 29 checks with the lock). The
record "Runs r016 to r018" in ``runs/`` gives the figures, the run times and what was not checked. The record "Run
r014: the B2 patch as a functional ECO" gives the first run of the patch, which found the cone search's fault.

Stand-in change
~~~~~~~~~~~~~~~

The flow was first run end to end on a stand-in change kept out of the repository: two registers added in
``local_retry`` that hold the resend hold for one more cycle of ``stream_hold``. The cones were then cut point by
point. The release's database was built from commit ``0654e3b`` and the flow was that of commit ``ae0a847``, at 4
threads.

.. list-table::
   :header-rows: 1

   * - figure
     - after the ECO
   * - setup, extracted, slow corner
     - +4.6 ps (release +10.6, -127.9 before the repair round)
   * - hold
     - +10.6 ps (release +10.6)
   * - slew and capacitance violations
     - 0
   * - changed points
     - 2 endpoints, and 2 new registers
   * - cells added
     - 156: 90 of the cones, 2 registers, 64 taps, none by the repair
   * - cells removed
     - 6
   * - nets routed again
     - 233, then 53 in the repair round
   * - router violations
     - 0 after each round
   * - run time
     - 60 s for the layout script, about 2 minutes for the GDS

The two proofs passed, 35 s each, and the fault case failed as it should. The sign-off command's ``frozen`` and
``equiv`` checks passed, with 156 cells added, 6 removed, none moved or resized and 270 nets rerouted, and its
``design`` check passed on the patched copy. The chain walk of ``tests/scan_chains.py`` found both new registers in
chain 5, now 927 flops, and every other chain as in the release. No other sign-off check, bench run or own check was
run on the ECO.
