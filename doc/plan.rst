Pompeion-RAS design plan
========================

Pompeion-RAS is the smooth-point splat raster unit of a scientific-visualization GPU, which carries twelve of them. It is built in ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V, 100 C). Points enter from the geometry block on the west, the shared top turns each one into a screen-space footprint, and four raster slices accumulate weighted color for one 16x32-pixel tile each. The top then divides color by weight and sends finished pixels east. A group is the 64x32-pixel strip that the four tiles cover side by side. What is seen at the ports and registers is in the interface document, which this plan does not repeat.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - macros
   * - slice, hardened
     - ``ras_slice``
     - ``u_slice0`` to ``u_slice3``, west to east, all R0
     - 29,000
     - 8 ``fakeregfile_128x64``
   * - top
     - ``ras_top``
     - one
     - 37,000
     - 2 ``fakeregfile_128x64``, 2 ``fakeregfile_64x64``

The slice parameter ``LANES`` sets its sample lanes. It is 4, the only value that reaches 16 samples a cycle, and 2 to 4 are accepted. The first synthesis at ``LANES`` = 4 gave 35,927 cells per slice and 36,289 at the top, against first estimates of 26,000 and 17,000. Folding the group markers at the point FIFO's write side took the slice to 28,757 cells, and the top stands at 36,775, so the estimates above are the corrected ones and the unit has about 152,000 cells. The slice's four lanes take about 15,700 cells (eight multipliers each) and its accumulate units 4,600. At the top the four receive FIFOs take 12,800 cells (4,096 flops), the radius divider 4,200 and the two pixel dividers 6,300.

The two outlines are revisions r1 and r2 of the same netlist. r2 takes 5% of the height off the north edge of the top and of every slice, keeps every other pin at its offset, and starts from the frozen r1 netlist.

Top data flow
-------------

From west to east along the spine:

1. Input register. ``pt_data`` and ``pt_valid`` are registered at the west pins. ``pt_ready`` comes from a register and is high while the point queue has room for the words that can still arrive under it, the core is out of reset, every slice has returned its first credit and the staging copy holds a captured set of settings. A group start word gets the staging copy's ``SHAPE`` and ``SCALE`` written into its unused bits here, so the settings of a group are fixed when it is accepted.
2. Point queue. 128 entries of 128 bits in two ``fakeregfile_128x64`` macros (low and high halves), written and read in the same cycle, with a small prefetch buffer in flops in front of setup.
3. Setup, one word a cycle. It tracks whether a group is open and discards the words that the interface document lists. For a point it computes ``r6`` with a pipelined restoring divider (11 quotient bits, no iterative unit), then ``r2``, ``m`` and ``sh``, the box, the quad range and the slice mask. A point with an empty box or a zero mask is dropped here.
4. Broadcast. The setup result goes to an issue register and then east along the spine through one register under each slice (``H0`` to ``H3``). ``H0`` copies the issue register, and each later hop subtracts 256 from ``cx`` and 8 from ``qx0`` and ``qx1``, so slice s sees its own tile coordinates. ``H_s`` drives ``bc_valid`` of slice s from the word's mask bit s. A word is issued only when every slice that it goes to has a credit. Group markers go to all four slices.
5. Resolve. Each slice's readout bus runs east to resolve through its own spine registers into a receive FIFO of 8 words per slice, and the top returns an ``rs_credit`` for each word that it pops. Resolve pops in raster order of the group (row by row, 8 words from slice 0, then slice 1, 2 and 3), so it needs all four tiles to be readable but no reorder buffer. Six pipelined restoring dividers (R, G and B of two pixels, 8 quotient bits each) compute the colors. The three dividers of a pixel share its weight, so they form one pipeline with one clock gate, and a weight of zero is flagged down it to give (0, 0, 0, 0).
6. Output queue. Two ``fakeregfile_64x64`` macros hold 128 words of 64 bits (even and odd words), then a two-entry output register at the east pins takes ``px_ready``, so that ``px_ready`` only reaches flops beside the pins.

Credit loops
~~~~~~~~~~~~

A point issued in cycle 0 is in ``H_s`` at cycle s+1, in the slice's input register at s+2 and in its FIFO at s+3. The FIFO entry is freed at the earliest in the next cycle, and its credit passes the slice's output register and s+1 registers of the top on its way back to the counter, which counts it 2s+7 cycles after the issue. Slice 3 therefore needs 13 credits to take one point a cycle, and its FIFO of 16 entries covers that with margin. The readout loop is the mirror image at the east end and takes 2(3-s)+9 cycles. Slice 0 is farthest from resolve with 15 cycles, and 8 receive entries cover it because resolve spends 24 cycles on the other three slices before it returns to slice 0.

Slice data flow
---------------

From the south pins inward:

1. Point FIFO. 16 entries in flops, written from the input register. Each pop returns a ``bc_credit``.
2. Walker. A loader folds group markers into a token that goes with the next point: a token can close the accumulating buffer, open the other one (with the group's ``shape``) and carry a point, in that order. The walker then steps the point's clipped box in 2x2 quads, one quad a cycle, rows first from ``qy0`` to ``qy1``, columns from ``max(qx0, 0)`` to ``min(qx1, 7)``. The first quad of a point follows the last quad of the one before it without a gap. A marker only costs a cycle when no point follows it yet, as at the end of a stream or in an empty group.
3. Lanes. Lane k takes the sample at quad position k (k = 2 * (row & 1) + (column & 1)) and computes ``dx``, ``dy``, ``d2``, ``t``, the coverage, ``w``, ``wr``, ``wg`` and ``wb`` as the interface document defines them, in a pipeline of ten stages, each with one multiply or one add.
4. Accumulate. Lane k adds into bank k of the accumulating buffer. The bank's address (quad row times 8 plus quad column) is sent to the macro early, so that its read data arrive beside the SRAM in a register just as the lane's weights do.
5. Readout. A buffer becomes readable when the token that closes it has passed write-back. The readout reads it in raster order of the tile, two banks per word, sends each word on ``rs_*`` while it has a credit, and writes zero behind each read on the same macros' write ports. Once the last clear is written the buffer is empty and may be opened again.

Buffers
~~~~~~~

Each slice has buffers A and B, each of four ``fakeregfile_128x64`` banks of 128 words. Successive groups alternate between them. A buffer is empty, accumulating, closing (its close token is still in the pipeline), readable or being read. The walker stalls a token that opens a buffer until that buffer is empty, which is the only stall in the slice, and the close that the same token carries goes ahead while the open waits. A quad's sum is written 12 edges after the quad leaves the walker, so a buffer becomes readable 13 edges after its close. After a core reset the slice writes zero into all 128 words of all eight banks, each on its own write port, and returns its 16 first credits only then.

Accumulation timing
~~~~~~~~~~~~~~~~~~~

The accumulate loop of a bank has four fixed steps. A sample's read address is captured by the macro at edge n, its read data are registered beside the macro at edge n+1, the sum is computed and registered at edge n+2, and the macro captures the write of that sum at edge n+3. Read to write-back is therefore L = 3 cycles. The macro returns the old word for a read on the edge that writes the same address, and the forwarding never relies on it either way.

Two samples of one pixel (same buffer, same bank, same address) that enter the bank's pipeline d cycles apart take the older sum from these sources, and the newest matching source wins:

.. list-table::
   :header-rows: 1

   * - spacing d
     - source of the older sum for the younger sample
   * - 1
     - the accumulate register itself (the loop)
   * - 2
     - the write register one cycle back (its write is captured on the edge after the younger read)
   * - 3
     - the write register two cycles back (its write is captured on the same edge as the younger read, which returns the old word)
   * - 4, 5, 6
     - the registered bank data, which already hold the older write

Every sample and every forwarding entry carries its buffer bit, and a match compares buffer and address, so the first sample of a group never picks up the last sum of the group before it. The forwarding is the one of a pipelined processor's register file: write-back results are compared with the younger instruction's source and the newest one is bypassed to it (MIPS Processor Design, Hazard Detection; CHARIS RISC Processor Design, Phase 3). Unlike a processor it never needs a stall, because the sum is produced one cycle before the next sample needs it.

Memories
--------

Every macro sits behind a wrapper (``ras_ram_128x64``, ``ras_ram_64x64``) with a behavioral model of its own, because the kit's models have other ports. The read port captures its address at the rising edge and gives the data 218 ps later. This figure comes from a typical view only, so timing carries a 10% derate on the macros, and figures that rest on it are estimates. A read of an address that is written on the same edge returns the old word. While the read enable is low the read data hold their last value, and both queues at the top rely on that to keep a word in front of their readers. Every macro's pins lie on its west edge on M4, so it is placed R0 or MY, never turned by 90 degrees.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - ``clk``
     - ``clk``
     - 0.909 ns
     - 10 ns
   * - ``pclk``
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Each reset passes an asynchronous reset synchronizer (two flops with asynchronous clear) and then two plain flops of the same clock, whose output is the only reset that the logic sees. The plain flops make the assertion synchronous too, so no register sees the reset change inside its setup window. Every functional register uses a synchronous reset, since no ASAP7 scan flop has an asynchronous one.

The core reset is stretched by a 32-cycle counter. The top then passes it to each slice as an ordinary registered signal along the spine, so slice s leaves reset a fixed number of cycles after the top, and the stretch covers the longest round trip. A credit or readout word that a slice sent before its own reset arrived is cleared in the top's spine registers, and the top's credit counters restart at zero.

The APB settings (``CTRL`` and ``SCALE``, 17 bits) cross to the core as one transfer through a four-phase request and acknowledge handshake with two-flop synchronizers. The core captures the held value into its staging copy as soon as the synchronized request arrives and acknowledges at once. The APB side starts a transfer whenever a register has been written since the last one, after its own reset, and after it sees the core's ready flag rise again, so both copies agree after either reset. After its own reset the APB side first waits for the acknowledge to be low. Counters cross the other way as a 64-bit snapshot through a second handshake, which repeats continuously.

Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. Every flop is scanned except the reset synchronizers and the two-flop data synchronizers. In ``test_mode`` the synchronized resets are replaced by their pins, and every SRAM's read and write enables are held off. Clock gates sit behind the wrapper ``ras_clock_gate`` (an ASAP7 ICG with ``SE`` on ``scan_en``), at least one per bank pair and lane pipeline in the slice and one per divider pipeline at the top.

Scan chains stay within one clock and are stitched in the layout after global placement. Each slice has two chains on ``clk`` of 2,291 or 2,292 flops, which the top passes out as chains 0 to 7 (chain 2s+j is chain j of slice s). The top's 9,742 ``clk`` flops form four chains of 2,435 or 2,436 (chains 8, 10, 11 and 12), and its 135 ``pclk`` flops form chain 9 through the APB registers (134 before the crossing repair added ``request_seen_low``). The longest chain is thus 6% longer than a slice's, and a pattern shifts in 2,436 cycles (24.4 us at 100 MHz). Four is the fewest top chains that come within 10% of the slices' length. A fifth would save 144 cycles a pattern (5.9%) for one more pin pair, and the slices would then set the shift. The unit has no scan compression, so a chip that brings every chain out needs 13 scan inputs and 13 scan outputs per unit. All scan pins stand at the south center of their level, and each chain opens and closes at the flop nearest its pins, which is set aside before the clock order. In functional operation ``scan_out`` follows the last flop of each chain and carries no meaning.

Chains follow the clock tree. The flops of one clock net (a clock gate's output, or the clock itself) are stitched next to each other, walked in columns of about 5 um, and these groups follow each other from west to east by their mean position, so that a shift hop crosses from one gate's subtree to another only between groups. The stitched sequence of a clock is cut into equal parts, one for each chain. A hop between two flops of one group sees the skew of neighbouring leaves, no more than a functional path between them. The hops between groups, and those into and out of the set-aside end flops, remain direct flop-to-flop paths across two subtrees and are left to hold repair, as are any hops inside a group that the tree puts on distant leaves. Revision r2 takes the r1 order flop for flop, and holds the end flops where r1 placed them, so that its netlist stays r1's. Where the clock tree leaves a gated branch ahead of the ungated flops, the top's tree stage delays it at the gate's clock input.

Instances that the flow finds by name
-------------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - instances
   * - slice
     - banks ``u_bank_a0`` to ``u_bank_a3`` and ``u_bank_b0`` to ``u_bank_b3`` (``ras_ram_128x64``, macro ``u_macro`` inside)
   * - top
     - ``u_point_queue/u_ram_lo`` and ``u_ram_hi`` (``ras_ram_128x64``), ``u_out_queue/u_ram_lo`` and ``u_ram_hi`` (``ras_ram_64x64``), slices ``u_slice0`` to ``u_slice3``
   * - slice
     - clock gates ``g_bank[k].u_accumulate.u_clock_gate``, ``u_lanes.u_clock_gate``, ``u_lanes.g_lane[l].u_lane.u_clock_gate`` and ``u_point_fifo.g_entry[i].u_clock_gate``, each with the cell ``u_icg`` inside
   * - both
     - reset synchronizers contain ``u_reset_sync``, data synchronizers ``u_sync``

Leakage ECO
-----------

Release 1.1 keeps the 1.0 netlist, placement and wires and changes only the flavor of cells on the final databases. At SS a cell leaks about 44 nW on average in SLVT, 21 nW in LVT and 0.9 nW in RVT (runs/leakage_1_0.rst), so the 7,740 SLVT cells of a slice carried two thirds of its standard-cell leakage although they were a quarter of its cells. The target is a cut of at least 40% at SS at every level.

A cell moves one flavor slower, SLVT to LVT or LVT to RVT, in two rounds, so that a cell can go from SLVT to RVT. A step costs about 25% (SLVT to LVT) or 35% (LVT to RVT) of the cell's own delay. Each swap must leave every pin of the cell with its setup margin and its driven nets 20% below the slew limit. The margins come from the ECO's timer against the 1.0 sign-off on the same databases, which agreed exactly on internal paths and within 1.6 ps on port paths.

.. list-table::
   :header-rows: 1

   * - level
     - internal paths
     - port paths
   * - slice
     - 5 ps
     - kept at their 1.0 flavors
   * - top
     - 5 ps
     - 12 ps

The slice's port paths keep their 1.0 flavors, because the top was closed against the slice's 1.0 views and a slower slice port eats the top's side of the budget. The clock network keeps its flavors too, so insertion delay, skew and the four slice pins' arrivals stay where the 1.0 tree and trim put them. Drivers of nets under case analysis (the scan enable and test mode trees) keep theirs, because sign-off checks their slew in both modes. Hold at FF only gains, since every swap adds delay, and flops, whose own hold checks move with their flavor, are checked at FF as they swap.
