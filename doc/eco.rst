Functional ECO
==============

A functional change to the frozen release is made on the release's routed database, and the release's own RTL,
scripts and stages stay as they are. The change comes as patches in ``eco/``, in the form that ``git diff`` writes
from the repository's root. We copy ``rtl/`` and ``tb/`` into ``build/eco``, apply every ``eco/*.patch`` there in name
order with ``patch -p1``, and synthesize the patched copy with the release's synthesis script. The points whose
function differs from the release are found by the equivalence checker, and their fan-in cones are copied from the
patched netlist into the release's final database, which is then legalized, routed again only where it changed,
repaired, filled and written out. The documents are changed in ``doc/`` when the ECO is released, since they describe
the released design.

``make signoff`` runs the ECO's stages, its sign-off and the own checks on its layout after those of the release,
and only while ``eco/`` holds patches.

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

The margins are the settings of the full flow's ECO stage (``ECO_SETUP_FLOOR``, ``ECO_SETUP_AIM`` and
``ECO_HOLD_FLOOR``). They are in ps, the library's time unit, in which the repair takes them as they stand.

.. list-table::
   :header-rows: 1

   * - margin
     - value
     - use
   * - setup floor
     - 0 ps
     - a worse setup slack starts the repair round
   * - setup aim
     - 5 ps
     - the repair's setup margin, above the floor because one round of repair stops short of its aim
   * - hold floor
     - 2 ps
     - starts the round and is the repair's hold margin, against the change from the flow's extraction to sign-off's

A slew or capacitance violation also starts the round. After the outputs and reports are written, the stage fails
when the changed layout's setup or hold slack is below its floor or a slew or capacitance violation is left.
``build/eco/pnr/eco.rpt`` gives the timing before and after each round, the router's violations, the cells added and
removed, the run time and the final figures against the floors.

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
move no release cell, so they need no entry. The configuration therefore reads only after ``make eco-layout``.

Its own goals bound the cells added and removed, and repeat the bench goals of the release's configuration.
