Integration notes
=================

Pompeion-RAS is delivered as one hardened block, ``ras_top``, with its four ``ras_slice`` placements inside. Chip integration sees only the top, in two outlines (r1, and r2 with 5% less height) built from one frozen netlist. The slice's own views come along because the top's netlist, parasitics and flat timing refer to it.

Views
-----

``make handoff REV=r1`` and ``make handoff REV=r2`` collect the views of one outline in ``build/handoff/<rev>/``, with one folder for each level. The level folder ``ras_slice/`` holds the same kinds of file under the slice's name, all but the clock table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``ras_top/ras_top.gds``
     - layout, with the four slices streamed in from their own GDS
   * - ``ras_top/ras_top.lef``
     - abstract: outline, signal pins, supply straps, and an obstruction over the outline on every layer up to M9
   * - ``ras_top/ras_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS, TT and FF
   * - ``ras_top/ras_top.v``
     - final netlist, without supply ports, fill or tap cells, with the slices as instances of ``ras_slice``
   * - ``ras_top/ras_top_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the final layout
   * - ``ras_top/ras_top.func.sdc``, ``ras_top.shift.sdc``
     - constraints of each mode, as read on the final layout
   * - ``ras_top/ras_top.scan_chains.tsv``, ``ras_top.scan_order.tsv``
     - the chains stitched at this level, and their flops in shift order from ``scan_in``
   * - ``ras_top/clock_arrival.tsv``
     - the mean clock arrival at the top's registers at each corner (see Clocks)
   * - ``pin_order.tsv``
     - the signal pins of both levels in order along each edge
   * - ``sources.txt``, ``SHA256SUMS``
     - the commit, the level folders and the hash of each final database, and the hash of every view

The kit has one set of extraction rules, so the three SPEF files of a level are one extraction copied under each corner's name.

The slice's abstract and timing views are the ones that the flow's views stage writes and the top was built with. We write the top's in the same way, one OpenROAD session for each corner with only that corner loaded, because with several loaded every view gets the slow clock-to-output. Each session reads the slice's view of its own corner for the four slices. The functional SDC is read without its ``set_driving_cell``, since ``write_timing_model`` would otherwise count the clock port's driver into every arc, and the derates are taken off before the view is written. The arcs are therefore nominal, and whoever reads a view applies their own derates to the unit as one cell.

The SDC of each mode is the project's SDC (``constraints/``) after it has been read on the final database with both corners loaded and written back by ``write_sdc``. The project's SDC finds the register that it times the port budgets against with a helper of the sign-off tool, and the written copy names that register as the ``-reference_pin`` of each port delay, so it can be read without the helper. Times are in ps and loads in fF.

Building the views
------------------

The hand-off reads the final databases in the level folders ``slice_dir`` and ``top_dir`` of the Makefile (``build/ras_slice/<rev>`` and ``build/ras_top/<rev>``) and never runs a flow stage. It stops if a file that it needs is missing, so the levels are built first with ``make slice-gds slice-views top-gds REV=<rev>``. ``HANDOFF_DIR``, ``slice_dir`` and ``top_dir`` may be given on the command line to package other level folders elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - result
   * - ``make handoff REV=r1``
     - every view of r1 in ``build/handoff/r1/``, including the pin order table
   * - ``make pin-order REV=r1``
     - only ``build/handoff/r1/pin_order.tsv``, with a note if it differs from ``doc/pin_order_r1.tsv``
   * - ``make pin-order-update REV=r1``
     - the same, then copied over ``doc/pin_order_r1.tsv``

Release 1.1 ships the databases of the leakage ECO, which swaps cells between flavors of one footprint on the 1.0 final databases and writes each level into ``build/leakage/<level>/<rev>/`` with the 1.0 file names. ``make leakage-handoff REV=<rev>`` packages those folders into ``build/leakage/handoff/<rev>/``, in the same form as above. No cell moves and no wire changes, so the GDS, LEF abstract, pins and SPEF are those of 1.0 but for the cells' masters, and the slice's LEF is identical to its 1.0 file. The timing views and netlists differ. The pin order tables of the ECO'd databases equal the committed ones, and in release 1.1 the clock arrivals at the top's registers moved by 0.2 ps at most (r2, SS with the driver: 406.7 to 406.5 ps), because the ECO keeps every clock cell and only the flops' clock pins are a little lighter in RVT. After the crossing repair the ECO runs in the same way on the new final databases of both tops, and their hand-offs have the same top LEF abstract, pin order tables and slice views as those of release 1.1, byte for byte; the top's GDS, netlist, SPEF and timing views differ.

A hand-off of one outline runs eight OpenROAD sessions in sequence, for the three timing views of the top, the SDC of each mode at each level and the pin order table. In the release run it took 4 min 16 s for r1 and 4 min 18 s for r2, at 7 threads beside other runs.

``doc/pin_order_r1.tsv`` and ``doc/pin_order_r2.tsv`` are committed for the chip's pin planning. The top's sign-off holds each to the table that ``make handoff`` builds for its outline (``[[rebuilt]]`` in ``signoff/ras_top.toml``), so ``make handoff`` must run before the top's sign-off, and a pin that moves fails it until the table is updated on purpose. The committed tables come from the final databases of the 13-chain build (RTL and flow of commit 02422b9), in which ``scan_in[12:10]`` and ``scan_out[12:10]`` stand in the south-center row ahead of ``clk`` and ``rst_n``.

Pins
----

Point input (``pt_*``) is on the west edge and pixel output (``px_*``) on the east edge, both on M4 within the spine. Clocks, resets, APB and scan are on M5 at the south center. No pin is on the north edge. Every signal pin keeps its edge, layer and offset from the south-west corner in both outlines, which ``make pins-compare`` and the ``[frozen]`` table of each level's r2 sign-off confirm on the final databases. The pin order table gives, for each level, edge and pin, its position along the edge (west and east from the south, south from the west), its layer and its offset in um.

Clocks
------

``clk`` runs at 1.1 GHz (0.909 ns) and ``pclk`` at 100 MHz, asynchronous to each other. In scan shift both run at 10 ns. The port budgets count from the mean clock arrival at the top's own registers, taken midway between the early and the late arrival with the 5% derates, as the sign-off measures it. The geometry block on the west and the output block on the east must clock their port registers at the same arrival from their own clock pins, when the chip delivers the same edge to all three pins. Any difference between the two arrivals comes out of the port budget.

The table gives the mean arrival from each clock pin. The sharp-edge figures come from the top's timing view sessions, with an ideal edge at the pin, and are the ones to balance to. The figures with ``BUFx4_ASAP7_75t_L`` at the pin are what the sign-off's SDC counts from, which adds the driver's delay and slew. The figures are from the hand-offs of release 1.0, which the release run (``make signoff`` of commit 728822d, runs/release_1_0.rst) built from databases identical to those of the 13-chain build of commit 02422b9.

.. list-table::
   :header-rows: 1

   * - outline
     - corner
     - ``clk``, sharp edge (ps)
     - ``clk``, BUFx4 at the pin (ps)
     - ``pclk``, sharp edge (ps)
     - ``pclk``, BUFx4 at the pin (ps)
   * - r1
     - SS
     - 380.0
     - 390.7
     - 68.0
     - 79.9
   * - r1
     - TT
     - 287.2
     -
     - 53.0
     -
   * - r1
     - FF
     - 235.2
     - 240.4
     - 45.2
     - 50.8
   * - r2
     - SS
     - 395.8
     - 406.7
     - 68.9
     - 80.5
   * - r2
     - TT
     - 298.5
     -
     - 53.9
     -
   * - r2
     - FF
     - 244.4
     - 249.6
     - 46.1
     - 51.6

``ras_top/clock_arrival.tsv`` of each hand-off gives the same figures for the databases that it was built from.

The crossing repair after release 1.1 changed the top's RTL, and both tops were laid out again (runs/crossing_repair.rst). Their trees came out differently, so the ``clk`` arrivals rose by 8.3 ps (r1) and 5.4 ps (r2) at SS. The table below is ``ras_top/clock_arrival.tsv`` of ``make leakage-handoff`` on the ECO'd repaired tops, built on 2026-12-27 from commit 7802cc3, in the same columns as above.

.. list-table::
   :header-rows: 1

   * - outline
     - corner
     - ``clk``, sharp edge (ps)
     - ``clk``, BUFx4 at the pin (ps)
     - ``pclk``, sharp edge (ps)
     - ``pclk``, BUFx4 at the pin (ps)
   * - r1
     - SS
     - 388.2
     - 399.2
     - 68.5
     - 80.5
   * - r1
     - TT
     - 292.3
     -
     - 53.4
     -
   * - r1
     - FF
     - 239.1
     - 244.4
     - 45.7
     - 51.2
   * - r2
     - SS
     - 401.1
     - 412.4
     - 68.9
     - 80.7
   * - r2
     - TT
     - 303.0
     -
     - 53.6
     -
   * - r2
     - FF
     - 248.2
     - 253.6
     - 45.6
     - 51.2

Port budgets
------------

The budgets of the functional mode are the outside share of each path, counted from the mean register arrival above. Every input is driven by ``BUFx4_ASAP7_75t_L``, and every output carries 5 fF, the pixel outputs 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 12 26 26

   * - ports
     - clock
     - input delay, max and min (ps)
     - output delay, max and min (ps)
   * - ``pt_valid``, ``pt_data[127:0]``, ``pt_ready``
     - ``clk``
     - 360 and 0
     - 360 and 0
   * - ``px_ready``, ``px_valid``, ``px_data[63:0]``, ``px_last``
     - ``clk``
     - 450 and 0
     - 450 and 0
   * - ``apb_*``
     - ``pclk``
     - 4,500 and 0
     - 4,500 and 0
   * - ``rst_n``
     - ``clk``
     - 454.5 and 0
     -
   * - ``presetn``
     - ``pclk``
     - 5,000 and 0
     -
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` except chain 9
     - ``clk``
     - 454.5 and 0
     - 454.5 and 0
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``pclk``
     - 5,000 and 0
     - 5,000 and 0

In scan shift every port has 4,500 ps in and out (45% of the period), against ``pclk`` for APB, ``presetn`` and chain 9 and against ``clk`` for the rest. The reset budgets only keep the paths to the reset synchronizers timed, since the release is synchronized inside the unit.

Resets
------

``rst_n`` and ``presetn`` may be asserted asynchronously and must stay low over at least three rising edges of their own clock. Both clocks must run during and after a reset. The release is synchronized inside the unit, so the chip may release either reset at any time. ``presetn`` alone leaves the core running on its last settings until the APB side has sent its reset values. After a core reset, the unit accepts points only after both resets have been released and the APB side has sent its settings to the core, and ``pt_ready`` stays low until then (Pompeion-RAS interface, Resets, gives the bound). ``px_valid`` falls when a core reset takes effect, so the output block must drop a partial group when ``rst_n`` is asserted, because the next ``px_last`` belongs to a new group.

Neighbors
---------

The geometry block sends groups that start with a group start and end with a group end. Words outside a group are discarded. The output block receives exactly 1,024 words per group in raster order.

Software writes ``CTRL`` and ``SCALE`` and then polls ``STATUS.PENDING`` until it reads 0. Every group whose start word is accepted after that read is drawn with the new settings.

Scan
----

The unit has 13 chains and no compression, so a chip that brings every chain out needs 13 scan inputs and 13 scan outputs for each unit. ``scan_en`` and ``test_mode`` are 0 in functional operation, and ``scan_out`` then follows the last flop of each chain and carries no meaning. ASAP7's scan flop drives the next flop from its inverted output, so every hop of a chain inverts, and the scan order files give the flops of each chain in shift order.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - length
   * - 0 to 7
     - ``clk``
     - chain j of slice s is chain 2s+j
     - 2,291 or 2,292
   * - 8, 10, 11, 12
     - ``clk``
     - the top's ``clk`` flops
     - 2,435 or 2,436
   * - 9
     - ``pclk``
     - the top's ``pclk`` flops, through the APB registers
     - 135 (134 in releases 1.0 and 1.1)

The lengths are those of both outlines' final databases, and the scan chain files of each hand-off give the chains as stitched. r2 takes r1's chain order flop for flop.

Outlines
--------

r2 gives up a strip of 5% of the height along the north edge of the top, and every slice gives up the same height along its own north edge. The sizes below are those of the release 1.0 abstracts.

.. list-table::
   :header-rows: 1

   * - outline
     - ``ras_top`` (um)
     - ``ras_slice`` (um)
   * - r1
     - 439.128 x 175.77
     - 101.628 x 131.49
   * - r2
     - 439.128 x 166.86
     - 101.628 x 122.58

Power
-----

The unit has one VDD and one VSS. Its supply pins are the M9 straps of its mesh, where the chip grid joins it. In the release 1.0 abstracts they are 1.6 um wide, 42 for each net at a pitch of 10.8 um, across the full height. M8 and M9 carry power only, and signals route up to M7. The static drop budget is 3% of the supply, shared as 1.5% for the top and 1.5% inside each slice, with 5 mW per SRAM macro as the estimate.

Checks for the receiving team
-----------------------------

- ``SHA256SUMS`` matches the files received, and ``sources.txt`` names the databases that were signed off.
- Each timing view is read at its own corner, with the chip's derates applied to the unit, since the views carry none of their own. The register files have only a typical view in the kit, so every view of the unit times them at typical. The unit's own sign-off covers that with a 10% derate on them, which the views leave out.
- The port registers of the geometry and output blocks are clocked at the arrival in the clock table, at every corner.
- The chip's grid tool connects to the M9 supply straps although the abstract obstructs M9 over the whole outline, and no chip route is planned over the unit.
- The register files (``fakeregfile_128x64``, ``fakeregfile_64x64``) have no layout in the kit and are empty cells in the GDS, so chip DRC and LVS must treat them as black boxes, as the unit's own sign-off does.
- Chip LVS adds the supply connections, which the netlists leave out, and reads ``ras_slice.v`` with ``ras_top.v``.
- A flat timing run of the unit reads both levels' netlists and SPEF, with the slice's SPEF read once for each of ``u_slice0`` to ``u_slice3`` by ``read_spef -path``.
- The chip's pin plan matches ``doc/pin_order_r1.tsv`` and ``doc/pin_order_r2.tsv``, which agree pin for pin.
