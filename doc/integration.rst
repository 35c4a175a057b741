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
carry the field that ``vout_`` produced for the frame before, except for a frame marked ``first``. The tile stream
and ``vin_`` are served independently: the block can hold either ready low until the other stream has moved.

Outline and pins
----------------

The block is 2,488.80 x 1,565.82 um (die), with its core 10.08 um inside the west and east edges and 11.34 um
inside the south and north edges. Its signal pins lie on three edges, each group held to a stretch that follows
the memory columns inside (``flow/ihp/pins.tcl``); within its stretch the pin placer puts each pin near the
logic it serves. On the signed-off database (run r4, variant ``eco``; its pins are those of run r3, the same
floorplan), pin centres:

=====  ======  ========================================  ===================  ======================  ====  ==========
edge   layer   ports                                     stretch (um)         pins placed (um)        pins  pitch (um)
=====  ======  ========================================  ===================  ======================  ====  ==========
north  Metal2  ``vin_*``                                 30.1 to 774.6        30.24 to 774.24         66    0.96 min.
north  Metal2  ``s_tile_*``                              814.6 to 1,674.2     815.52 to 1,673.76      259   0.96 min.
north  Metal2  ``vout_*``                                1,714.2 to 2,458.7   1,715.04 to 1,777.44    66    0.96
east   Metal3  ``pix_*``                                 11.3 to 81.3         30.66 to 78.54          34    0.84 min.
south  Metal2  ``clk``, ``pclk``, ``rst_n``, ``scan_*``  814.6 to 1,674.2     814.56 to 1,673.76      21    0.96 min.
=====  ======  ========================================  ===================  ======================  ====  ==========

Positions along the north and south edges are x, along the east edge y. The abstract (``lef/memc.lef`` of the
hand-off) carries every pin's shape; read back into a fresh OpenROAD session (``make handoff-check``, run r4) it
shows 446 signal pins, 391 on Metal2 at the north edge, 34 on Metal3 at the east edge and 21 on Metal2 at the
south edge, and 99 TopMetal1 straps as the supply pins, the same ports as the netlists.

Power
-----

The block's supply pins are the north-south TopMetal1 straps of its grid: 3.2 um wide, 50 on VSS every 50 um from x
= 20.08 um to 2,470.08 um and 49 on VDD every 50 um from x = 45.08 um to 2,445.08 um (centres), each the full height
of the core, over the memories as well. Below them the cells have Metal1 rails, and Metal5 straps run east-west over
every memory, joined to the memories' Metal4 supply pins and up to TopMetal1. TopMetal2 is free for the chip.
Sign-off computes the static drop with the supply fed where the chip's TopMetal2 straps are expected to cross the
block's straps: east-west straps every 150 um from y = 50 um, each crossing over the block a feed point. Every
strap's metal reaches the 11 rows from y = 50 um to 1,550 um, so there are 539 feed points on VDD and 550 on VSS,
the easternmost at x = 2,445.08 um on VDD and x = 2,470.08 um on VSS (counted on the floorplan database of flow
variant v12). The list is generated from the block's straps by ``scripts/write_feed_points.tcl`` into
``signoff/memc_feed_points.toml``, a point wherever a strap's metal crosses a row; ``make v12-feed-points`` writes
it again from the final database and fails where the two differ. With these points the block's own static drop is
0.067% on VDD and 0.081% on VSS at 86.56 mW, the power of the workload bench run at the typical corner (sign-off s13
of run r8). The statement of work allows 2.5%; the drops of the two grids add, so the chip's grid may take up to
2.41% of the supply to the feed points if the sum is to stay within 2.5%. A feed point that the chip leaves out
raises the block's share; the figure holds for the points listed.

Clocks
------

``clk`` (120 MHz) and ``pclk`` (74.25 MHz) are asynchronous. The only data crossing is the panel FIFO, whose
pointers cross in Gray code through two-flop synchronizers; the chip must not assume any phase or frequency
relation between them, and ``pclk`` may stop (the ``pclk`` domain then stops, and the block with it once its
buffers are full). Each clock has its own tree inside the block, built from the clock pin. The insertion delay
(the mean clock arrival at the registers, which the port budgets count from) and the spread of the arrivals at
the registers, on release 1.3's signed-off database (run r9, variant ``eco``), are below. The mean is sign-off
s14's, with its extraction at each corner; minimum, maximum and spread at the flops are from
``scripts/measure_clocks.tcl`` (``make v12-measure``), which reads the flow's one nominal extraction at both
corners, so its slow-corner arrivals are a little early against sign-off's (mean 2.236 against 2.331 ns for
``clk``).

======  ======  ===============  ====================================  =============
clock   corner  mean, sign-off   flops: min / mean / max (measured)    flop spread
======  ======  ===============  ====================================  =============
clk     slow    2.331 ns         1.738 / 2.236 / 2.959 ns (8,054)      1.222 ns
clk     typ     1.428 ns         not measured                          -
clk     fast    0.928 ns         0.765 / 0.968 / 1.409 ns              0.644 ns
pclk    slow    0.879 ns         0.840 / 0.855 / 0.880 ns (156)        0.040 ns
pclk    typ     0.543 ns         not measured                          -
pclk    fast    0.353 ns         0.357 / 0.365 / 0.376 ns              0.019 ns
======  ======  ===============  ====================================  =============

The memories are clocked ahead of the flops on purpose (``clk`` memories 0.260 ns earlier than the flops' mean at
slow, ``pclk``'s FIFO read port 0.324 ns; ``make v12-measure``), which gives their read paths time. The port
registers of ``clk`` lie within 0.5 ns of the mean at every corner, the scan chains' first and last flops among
them; the farthest, the spare flop ``memc_spare_8_sdfrbpq_1_0``, 0.365 ns before it at slow (sign-off s14).

The chip balances its clock tree to the mean insertion delay; a port's budget holds between the chip's register
and the block's mean arrival.

Reset
-----

``rst_n`` is one active-low input for both domains. It is asserted asynchronously: every register with a reset
clears at once, and while a domain is in reset no port in it accepts or offers a beat (``s_tile_tready``,
``vin_ready``, ``vout_valid`` and ``pix_valid`` are low). It is released through a two-flop synchronizer in each
domain (``u_rst_core`` on ``clk``, ``u_rst_pix`` on ``pclk``): the domain leaves reset on its second rising clock
edge after ``rst_n`` rises, and its port flops then start from their reset values. ``rst_n`` is bounded to
4.0 ns into the synchronizers' first stage, with no hold requirement. With ``pclk`` stopped, the ``pclk`` domain
stays in reset until ``pclk`` runs. After reset the stream begins again, normally with a configuration packet;
without one, the first frame takes the reset configuration (160 x 90 blocks). A reset is needed after scan.

Scan
----

Hold ``scan_en`` and ``scan_mode`` low in functional operation. For test, ``scan_mode`` high bypasses the reset
synchronizers (the resets follow ``rst_n``) and switches the ``pclk`` domain to ``clk`` through the block's test
clock multiplexer (``u_clkmux``), so that one clock, ``clk`` at 25 MHz, shifts everything; ``scan_en`` high
selects the scan inputs of the flops. Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, 1,026
flops each and 1,027 in chain 7, the spare flops among them (chain report of run r9), stitched by place after global
placement. The last chain passes from the ``clk`` domain into the
``pclk`` domain's flops through a lockup latch (``scan_lockup``, transparent while ``clk`` is low), which holds the
shifted bit for half a cycle, since in shift the ``pclk`` domain's flops are clocked behind the mux. The shift
mode's constraints (``constraints/memc_shift.sdc``; ``sdc/memc_shift.sdc`` of the hand-off) hold ``scan_mode`` at 1
and leave ``scan_en`` free, so they time shift, capture and the paths from ``scan_en`` to every scan-enable and
test-enable pin, those of the ``pclk`` domain's flops behind the clock mux included. They give the tester 10 ns, a
quarter of the 40 ns period, on each input and output, ``scan_en`` included: it may change from the mean clock
arrival at the registers up to 10 ns after it. Sign-off times this mode at every corner. The scan
flush test (``make scan-flush``) shifts a pattern through every chain of the final netlist.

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
       uncertainty, case analysis on ``scan_en`` and ``scan_mode`` (on ``scan_mode`` alone in shift), the port budgets against their clock, the
       drivers and loads, and the exceptions on ports (the bound and the hold exception on ``rst_n``). The
       exceptions on pins inside the block (the panel FIFO's synchronizers, the lockup latch) and the 5%
       derates stand in each file as comments: the block's sign-off covers the first, and the chip's analysis
       sets its own derates. The flow's own settings (``scan_en`` free in the functional mode, its multicycle paths) are not in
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

Figures of the views, from ``make handoff`` on the signed-off database (run r4, variant ``eco``; excerpt in
``runs/r4-handoff.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - abstract
     - 2,488.800 x 1,565.820 um; 446 signal pins (north 391 on Metal2, east 34 on Metal3, south 21 on Metal2);
       supply pins ``VDD`` and ``VSS`` on 99 TopMetal1 straps; obstructions on Metal1 to Metal5 and TopMetal1
   * - clock insertion delay in the timing models, least to greatest (ns)
     - ``clk`` 1.534 to 2.751 slow, 1.014 to 1.876 typical, 0.726 to 1.355 fast; ``pclk`` 0.474 to 0.931 slow,
       0.305 to 0.607 typical, 0.205 to 0.414 fast
   * - slow corner: setup / hold at inputs, clock-to-output at outputs (ns), against the budget
     - tile inputs -0.896 / 1.391 (budget 5.4); ``s_tile_tready`` 2.956 to 3.012 (5.4); ``vin_`` inputs 0.578 /
       1.267 (3.75); ``vin_ready`` 3.935 to 4.153 (3.75); ``vout_ready`` 1.797 / 0.246 (3.75); ``vout_`` outputs
       3.070 to 4.709 (3.75); ``pix_ready`` 2.074 / 0.053 (5.4); ``pix_`` outputs 1.452 to 2.111 (5.4)
   * - typical and fast corners
     - written (``liberty/memc_typ_1p20V_25C.lib``, ``memc_fast_1p32V_m40C.lib``), not read back by the check

The clock-to-output figures count from the block's clock pin, so they hold the clock's insertion delay: the
``vout_`` outputs' 4.709 ns at slow is 2.38 ns after the mean arrival of 2.330 ns, inside the 4.33 ns that the
3.75 ns budget and the 0.25 ns uncertainty leave of the period. The sizes of the views: GDS 85.4 MB, abstract 107
kB, three timing models of 272 kB, netlists of 7.0 MB (``memc.v``) and 32.6 MB (``memc_pg.v``), three SPEF of
61.3 MB, and SDC of 140 and 138 kB.

The target ran end to end on the signed-off database of run r4 as the last step of its ``make signoff`` from a
clean clone, and its check passed.

Release 1.1's views come from ``make eco1-handoff``: the same target on the variant ``eco1`` (release 1.0's routed
database with the ECO of design review R17), into ``build/handoff-eco1/``, with the modes of
``signoff/memc_eco1.toml``, and the same check. The ECO changes no port, pin or outline: the abstract and both SDC
views are byte for byte release 1.0's. The netlists carry the two new inverters and the register under its new name
(``u_curblk.full_q[1]$_DFF_PN1_``, which stores the inverse of ``full_q[1]``); the GDS, the SPEF and the timing
models follow the changed layout: of the 3,870 table values of each timing model about 2,460 differ from release
1.0's, by 2.5 ps at most (both releases' views of run r5; the clock tree's nets that the ECO's router rerouted
change the insertion delays). A chip that holds release 1.0's views takes release 1.1's in their place with no
change to its floorplan, routing or constraints. ``make signoff`` runs the target after release 1.1's sign-off, and
its check passed in run r5.

Fill
----

The block is delivered with filler cells and without metal fill. Every free placement site holds a filler cell,
``sg13g2_fill_1`` or ``sg13g2_fill_2`` (17,388 and 391,060 of them on the signed-off database, run r4, variant
``eco``; release 1.1's database ``eco1`` has three ``sg13g2_fill_2`` fewer, where its ECO placed two inverters);
there are no decap cells, since the kit's decap cells break its rule M1.b. The GDS of either release holds no
shapes on the kit's filler, no-fill or slit layers of any level, and nothing on TopMetal2 (its layer list read with
KLayout). The block's DRC ran the kit's main rules only: metal and active density were not checked on the block.

The chip's fill is therefore the block's fill too. It must:

- fill inside the block's outline as well as around it, on Activ, GatPoly, Metal1 to Metal5, TopMetal1 and
  TopMetal2, treating the block's layout as drawn shapes: each filler shape keeps the kit's spacing to the block's
  wires, pins, straps and devices (rules AFil.c, AFil.c1, AFil.d and AFil.e for Activ, GFil.d and GFil.e for
  GatPoly, M1Fil.c to M5Fil.c for Metal1 to Metal5, TM1Fil.c and TM2Fil.c for the top metals). The block carries
  no no-fill marker, so any area that the chip wants left unfilled inside the outline it must mark itself;
- then pass the kit's density rules on the whole chip with the block in place: the global minimum and maximum of
  Activ (AFil.g, AFil.g1), the global minimum of GatPoly (GFil.g), the global minimum and maximum of each metal
  (M1.j and M1.k, M2.j to M5.j and M2.k to M5.k, TM1.c and TM1.d, TM2.c and TM2.d), and the coverage in every
  800 x 800 um window, of which many lie wholly inside the block, for Activ (AFil.g2, AFil.g3) and for Metal1 to
  Metal5 with their fill (M1Fil.h to M5Fil.h, M1Fil.k to M5Fil.k). Fill can raise a window that is too sparse; a
  window of the block over a maximum cannot be cured by fill and would need a change to the block. Whether any
  such window exists is not known, since density was not run;
- be counted in the chip's timing: fill inside the outline adds capacitance to the block's nets that neither its
  sign-off nor the hand-off SPEF holds, so the block's paths are to be timed with an extraction made with the
  fill in place.

Spare cells
-----------

Releases 1.0 and 1.1 have no spare cells: every cell serves the function, the clock tree, the scan chains or the
repair of timing and wires, and the free sites hold filler cells only. A logic change after the masks are made
therefore cannot be made in the metal layers alone in them; a new cell, or a cell of another type, changes the base
layers, so the only change possible is an ECO on all layers, as release 1.1's was (two inverters in place of filler
cells, beside a register that stores its inverse).

Release 1.3 (plan, section Release 1.2, for the layout's reasons) carries 201 groups of spare cells, each of two
``sg13g2_inv_2``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one ``sg13g2_mux2_1``, one ``sg13g2_buf_2`` and
one scan flop ``sg13g2_sdfrbpq_1``, named ``memc_spare_<group>_<cell>_<k>``, on a grid of at most 145 um, so that
every standard-cell place of the core lies within 150 um (Manhattan) of a group. Their list, with type, name and
place, is ``spare_cells.txt`` of the hand-off. A metal-only change uses them so:

- a gate: its inputs are tied low through the block's shared tie cells (``memc_tie_low_*``, at most eight pins a
  cell): disconnect the input from its tie net in Metal1 to Metal5 and connect it to the new signal; its output is
  unconnected and is connected to the new load. The tie cell stays, whether it keeps loads or not;
- a flop: it is an ordinary register of ``clk``, already on a leaf of the clock tree and in a scan chain (the chain
  report of the hand-off, ``test/scan_chains.txt``, lists it), with its data input tied low and its reset tied high.
  Its leaf is that of the registers nearest to it: most spare flops are on the free-running tree, some on a branch
  behind one of the block's clock gates (where no free-running leaf was within 150 um), and a spare flop far from
  every register on a leaf buffer of its own; ``spare_cells.txt`` names each spare flop's clock source (the clock
  port, or the clock gate whose branch it is on). A flop behind a clock gate runs only while the gate is enabled,
  and in shift. A change connects its data input and, if the register needs the reset, its reset pin to the reset
  net of its domain; its output already drives the next link of its chain, and the new loads are added to that net.
  Its clock and scan connections stay as they are, so the chip's test patterns keep the chain order;
- wires: only the nets that the change touches are routed again. The clock tree's non-default rule keeps the
  default spacing on Metal1, and the last repair round runs the detailed router over the whole database: on the
  final database of runs r8 and r9 the router, run again, finds nothing to reroute (``make v12-ndr-check``;
  release 1.1's start: 90 places);
- timing: the change is signed off as release 1.1's ECO was, with the block's own sign-off and a goal on the cells
  and nets that it may touch.

