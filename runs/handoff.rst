handoff: views of base-5 and drop-5 for chip integration
=========================================================

``make handoff`` writes the views of both revisions from their final
databases (``6_final.odb``, ``.def``, ``.gds``, ``.spef`` in
``build/flow/REV``) into ``build/handoff/REV``, and ``make handoff-check``
checks them. Each folder holds the GDS, the abstract LEF, Liberty at SS, TT
and FF, the netlist with and without fill and taps, SPEF for each corner, the
SDC of both modes, the final ODB and DEF, setup reports at SS and hold reports
at FF for both modes, and a generated ``manifest.rst`` with the commit, the
make target and a checksum of every file.

We built them from the final databases of the last sign-off (runs ``base-5``
and ``drop-5``), through a folder of links to those databases::

    make handoff HANDOFF_FROM=build/handoff_dev HANDOFF_DIR=build/handoff_dev/out
    make handoff-check HANDOFF_FROM=build/handoff_dev HANDOFF_DIR=build/handoff_dev/out

How the timing models are written
---------------------------------

Every corner has its own OpenROAD session, because with several corners
loaded the fast model takes the slow corner's clock-to-output. The TT session
reads the kit's TT libraries and the SRAM's single typical view.
``write_timing_model`` gets ``constraints/func.sdc`` without
``set_driving_cell`` and without ``set_load``. The driving cell of the clock
port would go into every arc. The loads were a finding of the read-back check
below: with them in, every output table carried the SDC's 4 fF on top of the
load that the table is indexed by, so the model read back 11 to 12 ps late at
4 fF at SS (26.9 ps on ``tuple_ready`` at 10 fF)::

    tuple_ready            late clock-to-output       637.8     610.9    26.9  tuple_ready_reg/QN  OUT
    challenge_ready        late clock-to-output       525.2     513.8    11.4  challenge_ready_reg/QN  OUT

Two more changes come after the tool's output. ``write_timing_model`` gives
``VDD`` and ``VSS`` as plain input pins, which the views turn into ``pg_pin``
groups with a ``voltage_map`` at the corner's nominal voltage.
``write_abstract_lef -bloat_occupied_layers`` obstructs the whole 210.60 um
box on all 20 layers, the neighbour's quarter included. The views replace each
of those rectangles by the die polygon, since the ASAP7 technology LEF has no
OVERLAP layer for the outline. The obstruction polygons read back in OpenROAD
without a warning.

The models carry no on-chip variation, because ``write_timing_model`` sets
the derates aside. A chip-level derate then covers the clock-to-output arcs
but not the setup and hold values. With the SDC's 5% derates on, the routed
base at SS needs 21 to 28 ps more setup and 21 to 25 ps more hold than the
model at the core inputs we sampled, 41.5 ps more setup at ``proof_ready``, and
6 to 27 ps at the ring inputs. Each arc also holds only the latest path, so
the earliest clock-to-output is up to 4.8% shorter than the table. The
manifest says both.

Timing reports
--------------

The reports of the views agree with the final timing of the flow, except for
the base's hold at FF in the functional mode. The flow times SS and FF in one
session and the views one corner at a time. Our guess is that the reference
register of the port budgets, which is picked from the corners loaded, differs
between the two. We have not traced it.

.. list-table::
   :header-rows: 1

   * - revision, mode
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - failing endpoints
   * - base, func
     - +4.6
     - +0.3 (flow: -0.1)
     - 0
   * - base, shift
     - +740.7
     - +1.2
     - 0
   * - drop, func
     - -24.1 (TNS -85.0)
     - -1.1
     - 16 setup, 1 hold
   * - drop, shift
     - +748.3
     - 0.0
     - 0

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - what it compares
     - base
     - drop
   * - ``scripts/check_lef.py``
     - the abstract's SIZE, its obstruction polygons and every pin (direction,
       use, layer, rectangle) against the final DEF's die polygon and pins
     - PASS, 516 pins, 578 shapes, 20 layers
     - PASS
   * - ``scripts/check_liberty_ports.py``
     - pins, directions and bus ranges of the three models against the
       netlist's 22 ports, and their ``pg_pin`` groups against the supply
       ports of the physical netlist
     - PASS
     - PASS
   * - ``scripts/check_liberty_timing.py``, once per corner
     - setup and hold at 15 inputs and clock-to-output at 11 outputs of the
       five interfaces, from the model in a trivial top (OpenSTA) and from the
       routed database with its SPEF (OpenROAD)
     - PASS at SS, TT and FF
     - PASS at SS, TT and FF
   * - ``scripts/compare_revisions.py --lef``
     - the two databases as before, and the two abstracts read in OpenROAD
       (size, obstructions, 514 pins and 64 supply pin shapes)
     - PASS
     -

Both sessions of the timing check read the same SDC (``func.sdc`` without
``set_driving_cell``) and then set the derates to 1.0, because the model has
none. Setup and hold are taken relative to the port's own arrival, so that the
routed design's reference register for the input delays drops out. The margin
is 3 ps for setup, hold and the late clock-to-output. The JSON path reports
carry four digits (1 ps above 1 ns) and the output tables are interpolated
between load points (0.7 ps at 4 fF). The largest difference seen was 1.0 ps,
on the ring ports. The early clock-to-output may also be later than the routed
one by 6% of it, above the 4.8% seen (``ring_out_data[0]`` of the drop at SS,
212.7 against 202.9 ps). ``rst_n`` is left out because its bound is a
max-delay exception. A sampled port with a path in one view and not in the
other fails, and so does an interface without a setup, a hold and a
clock-to-output compared.

Bad inputs
----------

Each check failed on a doctored copy or on a view written the wrong way.

.. list-table::
   :header-rows: 1

   * - check and bad input
     - what the check printed
     - exit
   * - check_lef, the abstract as ``write_abstract_lef`` wrote it
     - ``check_lef: FAIL: 20 differences``, each obstruction is the box, not the L
     - 1
   * - check_lef, ``tuple_data[5]`` moved one M4 track north
     - ``pin tuple_data[5] shapes: only in the LEF [('M4', (0, 6432, 200, 6456))], only in the DEF [('M4', (0, 6288, 200, 6312))]``
     - 1
   * - check_liberty_ports, SS model with supplies as input pins
     - ``check_liberty_ports: FAIL: 3 differences`` (``VDD``, ``VSS`` and no ``pg_pin``)
     - 1
   * - check_liberty_ports, ``proof_ready`` made an output
     - ``proof_ready is ('output', None, None), the netlist has ('input', None, None)``
     - 1
   * - check_liberty_timing, FF model checked at SS
     - ``check_liberty_timing: FAIL: 51 items outside the margin or not compared``
     - 1
   * - check_liberty_timing, ``challenge_valid`` setup raised by 10 ps
     - ``challenge_valid setup -163.4 -173.4 10.0 challenge_ready_reg/D OUT``
     - 1
   * - check_liberty_timing, SS model written with the output loads
     - ``check_liberty_timing: FAIL: 16 items outside the margin or not compared``
     - 1
   * - check_liberty_timing, a model file that does not exist
     - ``check_liberty_timing: FAIL: no file nothing.lib``
     - 1
   * - compare_revisions, one ``VDD`` M9 strap of the drop's abstract moved 54 nm
     - ``VDD: only in base [('M9', 205820, 1071, 207820, 104300)], only in drop [('M9', 205874, 1071, 207874, 104300)]``
     - 1
   * - compare_revisions, the drop's abstract missing
     - ``compare_revisions: FAIL: no LEF build/handoff_dev/out/drop/missing.lef``
     - 1

Run times
---------

``make handoff`` took 3 min 28 s for both revisions with three sessions of two
threads at a time. The longest, SS with the abstract and netlists, took 112 s
and peaked at 1.67 GB. ``make handoff-check`` took 2 min 4 s.
The folders take 658 MB (base) and 717 MB (drop), most of it the three
identical SPEF copies, the ODB and the GDS.

Not checked
-----------

- ``make handoff`` has not run on ``build/flow``, which holds older databases
  than ``base-5`` and ``drop-5``, and ``make signoff`` has not run with the
  hand-off steps in it.
- The GDS is a copy of the flow's stream and is not compared with the DEF or
  the abstract here. DRC and LVS on it are sign-off's.
- The models cover the functional mode only. Nothing checks the scan shift
  mode at the chip level beyond its SDC and the reports.
- The abstract obstructs every layer over the whole L, so it carries nothing
  of the SRAM placement. The SRAMs are compared on the databases.
- The three SPEF files are one extraction, because the kit has one RC model.
- The timing check samples 26 ports, not all 514.
