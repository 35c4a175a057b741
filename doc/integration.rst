Integration notes
=================

The MEMC block is delivered as a flat hard block for the timing controller's top level. These notes say what the
chip around it must provide and what it can rely on.

Panel output
------------

``pix_`` delivers one midway frame for every input frame, at up to one pair (two 4:2:2 pixels) a ``pclk`` cycle,
in block order. It is not a raster scan: estimation of a 720p field pair takes up to 1.27 M of the 2.0 M ``clk``
cycles of an input frame, which is more than the 1.0 M cycles of one 120 Hz panel frame, so the midway frame cannot
be produced in step with the panel's scan. The panel path outside the block must hold the whole midway frame
(its own frame buffer or line store in DRAM) and show it in its 120 Hz slot. The frame size comes from the
configuration, so ``pix_`` has no frame marker: the first beat after reset, and then every ``8W x 8H / 2``-th
beat, starts a frame.

Stalls
------

Every stream of the block may be stalled at any time. A stall on ``pix_`` is first absorbed by the panel FIFO
(256 pairs, eight blocks) and the interpolator's buffers. A longer one stops the interpolator, then the estimators
through the vector queue and the 4:2:2 windows, and finally the tile stream (``s_tile_tready`` low) and ``vin_``.
A stall on ``vout_`` stops the estimators and then the tile stream. No beat is lost or repeated. With ``pclk``
stopped the whole block stops once its buffers are full.

The DRAM fetch unit must send the tile stream in the order of the interface specification. A configuration packet
applies to the next frame whose first current block follows it, and a frame without one keeps the configuration of
the frame before, so the fetch unit can send a packet whenever software writes a new configuration. ``vin_`` must
carry the field that ``vout_`` produced for the frame before, except for a frame marked ``first``.

Clocks and reset
----------------

``clk`` (120 MHz) and ``pclk`` (74.25 MHz) are asynchronous. The only data crossing is the panel FIFO, whose
pointers cross in Gray code through two-flop synchronizers. ``rst_n`` is asserted asynchronously and released
through a synchronizer in each domain; the block needs a reset after scan, and the stream starts again after
every reset, normally with a configuration packet.

Test
----

Hold ``scan_en`` and ``scan_mode`` low in functional operation. In shift (``scan_mode`` and ``scan_en`` high,
``clk`` at 25 MHz) the ``pclk`` domain runs from ``clk`` through the block's test clock multiplexer, and eight
chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``.

Power and layers
----------------

The block's supply pins are the north-south TopMetal1 straps of its grid. Signals use Metal1 to Metal5 only, and
TopMetal2 is free for the chip. Static drop inside the block is held to 2.5% of each rail; the chip's own grid
drop adds to it.

Hand-off views
--------------

``make handoff`` writes the views of the block that the chip's integration reads into ``build/handoff/``
(``HANDOFF_DIR``), from the flow variant that sign-off reads: ``6_final.odb`` and ``6_final.gds`` of the variant
``eco`` in the flow's work folder (``MEMC_WORK``; ``HANDOFF_VARIANT`` names another variant). ``make signoff`` ends
with it. Nothing of it is committed; ``MANIFEST.txt`` in that folder names the database, the GDS, the commit of
the scripts and the checksum of every view. The target runs one OpenROAD session for the abstract and the
netlists, one for each mode's SDC, one for the extraction and one for each corner's timing model, each in the
flow's settings with its log in ``build/handoff/logs/``, and then ``make handoff-check``.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - what it holds
   * - GDS
     - ``gds/memc.gds``
     - The flow's ``6_final.gds``, unchanged: the layout that sign-off reads. The memories stand under their kit
       names (``RM_IHPSG13_1P_256x64_c2_bm_bist``, ``RM_IHPSG13_1P_512x64_c2_bm_bist``,
       ``RM_IHPSG13_2P_256x32_c2_bm_bist``), with as many instances as the database has, and each is compared
       shape for shape, layer by layer, with the kit's GDS of that memory.
   * - abstract
     - ``lef/memc.lef``
     - The die's size, every signal pin with its layer and shape as placed at the edge, the TopMetal1 supply
       straps as the pins ``VDD`` and ``VSS``, and obstructions over the whole of Metal1 to Metal5 and TopMetal1
       less each pin and that layer's minimum spacing around it, so that the chip routes over the block on
       TopMetal2 only. The pins come from OpenROAD's ``write_abstract_lef``; the obstructions are drawn anew,
       since its own cover the core only and overlap the pins. The pins carry no antenna values.
   * - timing models
     - ``liberty/memc_slow_1p08V_125C.lib``, ``memc_typ_1p20V_25C.lib``, ``memc_fast_1p32V_m40C.lib``
     - Mode ``func`` at sign-off's three corners, each written by ``write_timing_model`` in a session that loads
       that corner alone (with several loaded, the fast view gets the slow corner's clock-to-output), from the
       corner's extracted parasitics with the clocks propagated through the tree. The constraints are the
       committed functional SDC as read on the block, less its ``set_driving_cell`` commands (the target derives
       that file at run time as ``work/memc_model.sdc`` and says how many it left out): the timing model counts
       a port's driving cell into every arc from that port. The supply pins are ``pg_pin`` groups.
   * - netlists
     - ``netlist/memc.v``, ``netlist/memc_pg.v``
     - ``memc.v`` without the physical-only cells (fill, decap, antenna diodes, and any cell without a signal pin)
       and without supplies, for timing and simulation; ``memc_pg.v`` with every cell and the supply connections,
       for layout against schematic and power. Both are checked against the database's cell counts and ports.
   * - parasitics
     - ``spef/memc_slow_1p08V_125C.spef``, ``memc_typ_1p20V_25C.spef``, ``memc_fast_1p32V_m40C.spef``
     - One extraction as sign-off's: OpenRCX with the kit's rules ``IHP_rcx_patterns.rules`` (the flow's rules
       are the same file) and their one process corner, each cut layer's resistance as the technology LEF
       states it; the capacitance is then scaled as sign-off scales it, by 1.12 at the slow corner (max RC), 1
       at the typical and 0.88 at the fast (min RC).
   * - constraints
     - ``sdc/memc_func.sdc``, ``sdc/memc_shift.sdc``
     - Each sign-off mode's SDC as OpenSTA reads it on the block with ideal clocks: clocks and their
       uncertainty, case analysis on ``scan_en`` and ``scan_mode``, the port budgets against their clock, the
       drivers and loads, and the exceptions on ports (the bound and the hold exception on ``rst_n``). The
       exceptions on pins inside the block (the panel FIFO's synchronizers, the lockup latch) and the 5%
       derates stand in each file as comments: the block's sign-off covers the first, and the chip's analysis
       sets its own derates. The flow's own settings (``scan_en`` left free, its multicycle paths) are not in
       them.

``make handoff-check`` reads the views as the chip's integration would, in a fresh OpenROAD session: the
technology LEF and ``lef/memc.lef``, the slow corner's timing model, and a top of one instance of the block
linked by both. It prints the pins by side and layer, the clock insertion delay of each clock, and, for the tile
(``s_tile_*``), vector (``vin_*``, ``vout_*``) and panel (``pix_*``) ports, the model's worst setup and hold and
its range of clock-to-output at the SDC's load, next to each group's budget in ``sdc/memc_func.sdc``. It fails on
a missing or empty view, a view that does not read (LEF, Liberty, the SDC view read in an interpreter that knows
only the view's commands), a signal pin off the edge, a missing obstruction layer, and pins that differ from the
netlists' ports or the model's. It was seen to fail on copies of the views with one pin taken out of the
abstract, with one timing model missing, with a command added to the SDC view that the view does not hold, and
with a syntax error in the abstract. ``HANDOFF_CHECK_CORNER`` names another corner's model to read.

What the figures rest on:

- The timing models are abstracts. A setup or hold figure is one value a pin, the worst over the pin's paths,
  whatever the input slew; a clock-to-output is one table over the load, from the pin's latest path, so a
  chip's hold check on the block's outputs uses the latest arrival and misses the spread between the pin's
  paths. The table's load stands for the whole net that the last cell drives, so the capacitance of the
  block's own wire to the pin is not added to the chip's load (15 ps less clock-to-output than OpenSTA's path
  at 1 fF, on the stock gcd design of OpenROAD-flow-scripts at the slow corner). The models leave out the port
  budgets, the loads and the derates (``write_timing_model`` sets them aside), and the ports' drivers (see
  above). Hold across the boundary is therefore best judged flat, with ``netlist/memc.v`` and the SPEF.
- Each port budget counts from the mean clock arrival at the block's registers (the clock tree's mean
  insertion delay), not from the clock pin; the models' arcs count from the clock pin and give each clock's
  least and greatest insertion delay as its clock tree paths, between which the mean lies. On a block that
  passes sign-off's port budgets, the model's setup figure at an input is at most the period less the
  uncertainty, the budget and the mean insertion delay (sign-off's derates and drivers only add to its own
  figure), so an input that reaches the pin within the budget plus the mean insertion delay after the clock
  edge at the block's clock pin meets the block's setup; an output alike. The shift mode has constraints and no
  timing model.
- Every memory has slow, typical and fast views in the kit, so no figure rests on a typical-only memory model.
  The kit's fast memory views are characterised at -55 C, its cells' at -40 C.

Figures of the views, to be filled from the signed-off run (``make handoff`` on the routed variant ``eco``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - size of the abstract; signal pins by side and layer; supply straps
     - to be filled from the signed-off run
   * - clock insertion delay of ``clk`` and ``pclk`` at each corner (ns)
     - to be filled from the signed-off run
   * - setup, hold and clock-to-output at the tile, vector and panel ports, slow corner (ns)
     - to be filled from the signed-off run
   * - the same at the typical and fast corners (ns)
     - to be filled from the signed-off run

What has run so far, on databases of the present configuration that are not the signed-off one: the whole
target and its check on a placed database (estimated parasitics, ideal clocks) and on its database after the
clock tree (estimated parasitics, propagated clocks), without SPEF and GDS; and the whole target with every view
on a routed database of the variant ``base`` (not ``eco``), where the memories in the GDS were the kit's shape for
shape and the typical SPEF came out byte for byte as the flow's own extraction of that database, its date line
aside. None of these runs is a hand-off, and no figure above comes from them.
