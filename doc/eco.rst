Functional ECO
==============

A functional change to the frozen release is made on the release's routed database, and the release's own RTL,
scripts and stages stay as they are. The change comes as patches in ``eco/``. We copy ``rtl/`` and ``tb/`` into
``build/eco``, apply every ``eco/*.patch`` there in name order with ``patch -p1`` (paths as ``git diff`` writes them
from the repository's root), and
synthesize the patched copy with the release's synthesis script. The points whose function differs from the release
are found by the equivalence checker, and their fan-in cones are copied from the patched netlist into the release's
final database, which is then legalized, routed again only where it changed, repaired, filled and written out.
Changes to the documents wait for the ECO's release as patches in ``eco/doc``, which make does not apply.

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

Each target builds what it needs, the release's layout included, and a stage is redone only when the content of its
inputs changes.

Changed points
--------------

A point is a register's data or a clock gate's enable, an output port or a macro input. The checker compares the
patched netlist with the release's final netlist, with registers paired by name and ``scan_en`` held at 0, and lists
every point that differs. The search stops on any register that has no partner, so each netlist first gets a plain
flop for every register that only the other one has. A patch that adds a register always needs this, and synthesis of
the patched RTL may also keep a different one of two equal or unread registers than the release did. Points on these
flops are passed over.

The patched netlist stands for the patched RTL here because the RTL reference does not name its registers as the
netlists do. The proof at the end closes the loop.

Cones
-----

``flow/eco_cones.py`` walks back from each changed point through the patched netlist and writes the cells and their
connections as Tcl lists (``build/eco/cones.tcl``). A cone ends at:

- a register or macro output that the release has, by name,
- an input port, read behind its buffer in the release,
- the net into a point that did not change, which holds the same function in both netlists and is read in the release
  ahead of its hold buffers.

Buffers of the patched netlist are left out, since the repair buffers the new nets for their own loads. A register
that the release lacks and that a cone reads is added with its own cone. New cells and nets take the prefix ``eco_``,
and registers keep their names from synthesis.

Layout
------

``flow/functional_eco.tcl`` starts from the release's ``final.odb`` and works in these steps:

- The fill is taken out, and its names and places are kept.
- The new cells are created. Registers take the scan twin of their cell.
- Each release net that new logic reads gets a buffer of its own beside its driver (``eco_tap_*``). Without these, the
  new loads and their wires slow release paths through weak flop outputs, which the repair cannot mend while it holds
  the release's cells.
- The changed points are joined to the new cones, and cells left with no load are removed back through their inputs. A
  register is removed only if the patched netlist lacks it, and its scan chain is closed around it.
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

Its own goals bound the cells added and removed. The goal on the new test's figure goes in with the bench patch.

What has been run
-----------------

The flow has run end to end on a stand-in change kept out of the repository: two registers added in
``local_retry`` that hold the resend hold for one more cycle of ``stream_hold``. The release's database was built from
commit ``0654e3b`` and the flow was that of commit ``ae0a847``, at 4 threads.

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
