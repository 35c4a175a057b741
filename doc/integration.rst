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
