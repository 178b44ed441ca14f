Leakage of release 1.0
======================

These are the leakage figures of the release 1.0 final databases, both levels of both outlines at SS, TT and FF. They are the reference of the Vt-swap ECO of release 1.1, whose standard-cell leakage at SS must come out at least 40% below them at every level. The command was::

   make leakage-record

It runs ``scripts/leakage.tcl`` once for each level and corner, and writes the figures into runs/leakage_1_0.tsv. Each session reads the kit's Liberty of the three flavors at its corner and one final database, and sums the leakage that OpenSTA's power engine gives each instance (``sta::instance_power``). A slice session took 16 s and 0.9 GB, a top session 20 s and 1.2 GB, and the twelve took 3 min 35 s one after the other.

How the cells count
-------------------

The standard cells are every cell of the SLVT, LVT and RVT flavors, taps and fillers included. The kit gives taps and fillers no Liberty view, and they hold no devices, so they count zero. The register files have a typical view only, which gives 128.9 uW a macro at every corner, so the macro figures are estimates. At the top the four slices are macros whose timing views carry no leakage. They count zero there and are reported at their own level, so the standard-cell leakage of the whole r1 unit at SS is four slices and the top, 2,741 uW.

The engine weighs each leakage state of a cell by the duties of the pins that the state names. Left to propagate the duties from the inputs, it cannot pass through a macro, and it counted the inverters behind the top's output queue with no leakage at all. We therefore give every pin a duty of 0.5. Every ASAP7 state names the output along with the inputs, so a cell with one output counts half of its mean over the input states (an LVT inverter at SS counts 2.42 nW, where the Liberty's mean is 4.83 nW). The figures are lower than the Liberty's means for that reason. A swap keeps each cell's function and pins, so the 1.0 and ECO'd figures are weighed alike and their ratio is not affected.

Standard-cell leakage
---------------------

The ECO ceiling is 60% of the figure at SS.

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - SS (uW)
     - TT (uW)
     - FF (uW)
     - ECO ceiling at SS (uW)
   * - ``ras_slice``
     - r1
     - 512.73
     - 72.77
     - 45.29
     - 307.64
   * - ``ras_top``
     - r1
     - 690.36
     - 91.01
     - 55.18
     - 414.22
   * - ``ras_slice``
     - r2
     - 512.28
     - 72.75
     - 45.28
     - 307.37
   * - ``ras_top``
     - r2
     - 690.44
     - 91.02
     - 55.19
     - 414.26

The FF views are characterized at 0 C and the TT views at 25 C, which is why FF leaks less than TT. The register files add 1,031.2 uW to each slice (8 macros) and 515.6 uW to the top (4 macros) at every corner.

Flavors at SS
-------------

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - SLVT cells
     - LVT cells
     - RVT cells
     - taps and fillers
     - SLVT share of leakage
     - LVT share
     - RVT share
   * - ``ras_slice``
     - r1
     - 7,740
     - 7,696
     - 15,386
     - 203,411
     - 66.3%
     - 30.9%
     - 2.8%
   * - ``ras_top``
     - r1
     - 7,715
     - 15,335
     - 19,882
     - 331,702
     - 49.3%
     - 48.3%
     - 2.4%
   * - ``ras_slice``
     - r2
     - 7,743
     - 7,679
     - 14,814
     - 174,649
     - 66.4%
     - 30.9%
     - 2.7%
   * - ``ras_top``
     - r2
     - 7,717
     - 15,281
     - 20,286
     - 330,798
     - 49.3%
     - 48.2%
     - 2.5%

A cell leaks about 44 nW at SS on average in SLVT, 21 nW in LVT and 0.9 nW in RVT. The SLVT cells are a quarter of the slice's cells and give two thirds of its leakage. By these means, moving every SLVT cell of the slice to LVT would save about 180 uW of the 205 uW that the slice must lose, so LVT cells must move to RVT as well.

Databases
---------

.. list-table::
   :header-rows: 1

   * - database
     - sha256
   * - build/ras_slice/r1/9_final.odb
     - 7da0e71a19d6f0d9c621c19e5bb8cf71e88e8f166ffa76c6349f883b48d8c34e
   * - build/ras_top/r1/9_final.odb
     - 9fef62cf8ed6a8ae23fa252a2a1163bdfa38c339b5c090e6a73ac3c6f7b56b58
   * - build/ras_slice/r2/9_final.odb
     - c1d2b790e8f40e1813cdeecd378536d53e8842e06300ba2cdc0ff6fad3def5ff
   * - build/ras_top/r2/9_final.odb
     - fe06a6199074030dc9e74686d6e9ae17e85a87126dfe818fbb761a0072947bdc

The top sessions read the slice views of the matching corner from the slice folder of the same outline (``ras_slice_slow.lib``, ``_typical`` and ``_fast``).

Checks
------

``make leakage`` runs the same sessions on the 1.0 and the ECO'd databases of one outline and compares the two SS figures of each level. Its results on the ECO'd databases belong to the ECO's own record. With the 1.0 databases in place of the ECO'd ones it fails both levels, as it must::

   LEAKAGE FAIL ras_slice standard-cell leakage at SS is 0.0% below 1.0 (512.731 to 512.731 uW), at least 40% required
   LEAKAGE FAIL ras_top standard-cell leakage at SS is 0.0% below 1.0 (690.363 to 690.363 uW), at least 40% required

``make leakage-bad`` passes. It holds the first of these cases, a report whose figure line carries a unit, and an SS corner with one Liberty file of the kit left out::

   LEAKAGE FAIL cannot parse line 4 of build/leakage/bad/eco/broken.txt: 'FIGURE std_cell_leakage_uw 512.7313 uW'
   LEAKAGE FAIL Liberty of corner SS: cannot read file .../lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz.
