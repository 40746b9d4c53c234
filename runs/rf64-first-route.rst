=================================================================
Run rf64-first-route: outline and first global route of fred_rf64
=================================================================

The level ``fred_rf64`` builds the block from 64-word register files: 32
staging macros of ``fakeregfile_64x64`` in two-macro columns and 4
scoreboard macros, with a registered 2:1 select behind each staging memory.
This run froze the derivative's outline from its synthesized netlist and
took the first layout through placement, the clock tree and global route at
commit e35ff16. It judges that layout by its overflow, the vertical tracks
used across the staging row, the read and write paths, the endpoint slack
by structure against ``fred`` at the same stages, and an early estimate of
the supply drop. ``fred`` is the release 1.4 build of run signoff-140,
whose placed and global-route databases are byte-identical to that
release's.

1 Outline
=========

1.1 Derivative files
--------------------

The derivative's file list (``design_rf64.json``) is ``fred``'s with two
files replaced. Every other file is the frozen one. The scoreboard copy
differs from the frozen file in the address width and the wrapper's depth
alone (``diff -u``):

.. code-block:: diff

   --- rtl/fred_board.sv
   +++ rtl/rf64/fred_board.sv
   @@ -37,7 +37,7 @@
      output logic                 empty
    );
    
   -  localparam int ADDRESS_BITS = 7;
   +  localparam int ADDRESS_BITS = SLOT_BITS;
    
      logic [1:0]           slot_ptr   [RESIDENT_TILES];
      logic [2:0]           slot_count [RESIDENT_TILES];
   @@ -136,7 +136,7 @@
      // Scoreboard macro
      assign write_mask = 64'hFFFF << (insert_lane * SEQ_BITS);
    
   -  fred_sram_1r1w u_ram (
   +  fred_sram_1r1w #(.DEPTH(RESIDENT_TILES)) u_ram (
        .clk           (clk),
        .write_enable  (insert_valid),
        .write_address (ADDRESS_BITS'(insert_slot)),

The wrapper is written anew around a depth parameter. Its difference from
the frozen wrapper:

.. code-block:: diff

   --- rtl/fred_sram_1r1w.sv
   +++ rtl/rf64/fred_sram_1r1w.sv
   @@ -1,30 +1,91 @@
    // ----------------------------------------------------------------------------
    // fred_sram_1r1w.sv
   -// 128x64 one-read one-write SRAM wrapper
   +// One-read one-write SRAM wrapper of the derivative built from 64x64 macros
    // ----------------------------------------------------------------------------
    
   -module fred_sram_1r1w (
   -  input  logic        clk,
   -  input  logic        write_enable,
   -  input  logic [6:0]  write_address,
   -  input  logic [63:0] write_data,
   -  input  logic [63:0] write_mask,
   -  input  logic        read_enable,
   -  input  logic [6:0]  read_address,
   -  output logic [63:0] read_data
   +// DEPTH 128 (the default, a staging memory of two sources) builds one 64x64
   +// macro for each source: address bit 6 names the source, so a write enables
   +// the macro of its source and a read the macro of the queue that it picked.
   +// The read data of the two macros meet in a 2:1 select, driven by a register
   +// of the read's source bit that loads with the read, so the select has
   +// settled before the data leave the macros. That register is an enable flop
   +// on the wrapper's clock, not a flop behind a clock gate, so that scan shift
   +// reaches it on every edge. DEPTH 64 (a scoreboard) builds one macro.
   +
   +module fred_sram_1r1w #(
   +  parameter int DEPTH = 128
   +) (
   +  input  logic                     clk,
   +  input  logic                     write_enable,
   +  input  logic [$clog2(DEPTH)-1:0] write_address,
   +  input  logic [63:0]              write_data,
   +  input  logic [63:0]              write_mask,
   +  input  logic                     read_enable,
   +  input  logic [$clog2(DEPTH)-1:0] read_address,
   +  output logic [63:0]              read_data
    );
    
   -  // Both ports share the register clock; read data follows the read edge
   -  fakeregfile_128x64 u_macro (
   -    .wclk      (clk),
   -    .wen_in    (write_enable),
   -    .waddr_in  (write_address),
   -    .wdata_in  (write_data),
   -    .wmask_in  (write_mask),
   -    .rclk      (clk),
   -    .ren_in    (read_enable),
   -    .raddr_in  (read_address),
   -    .rdata_out (read_data)
   -  );
   +  if (DEPTH == 64) begin : g_single
   +
   +    fakeregfile_64x64 u_macro (
   +      .wclk      (clk),
   +      .wen_in    (write_enable),
   +      .waddr_in  (write_address),
   +      .wdata_in  (write_data),
   +      .wmask_in  (write_mask),
   +      .rclk      (clk),
   +      .ren_in    (read_enable),
   +      .raddr_in  (read_address),
   +      .rdata_out (read_data)
   +    );
   +
   +  end else if (DEPTH == 128) begin : g_pair
   +
   +    logic [63:0] source_data_0;
   +    logic [63:0] source_data_1;
   +    logic        read_source;
   +
   +    // Even source: address bit 6 low
   +    fakeregfile_64x64 u_macro_s0 (
   +      .wclk      (clk),
   +      .wen_in    (write_enable && !write_address[6]),
   +      .waddr_in  (write_address[5:0]),
   +      .wdata_in  (write_data),
   +      .wmask_in  (write_mask),
   +      .rclk      (clk),
   +      .ren_in    (read_enable && !read_address[6]),
   +      .raddr_in  (read_address[5:0]),
   +      .rdata_out (source_data_0)
   +    );
   +
   +    // Odd source: address bit 6 high
   +    fakeregfile_64x64 u_macro_s1 (
   +      .wclk      (clk),
   +      .wen_in    (write_enable && write_address[6]),
   +      .waddr_in  (write_address[5:0]),
   +      .wdata_in  (write_data),
   +      .wmask_in  (write_mask),
   +      .rclk      (clk),
   +      .ren_in    (read_enable && read_address[6]),
   +      .raddr_in  (read_address[5:0]),
   +      .rdata_out (source_data_1)
   +    );
   +
   +    // Source of the last read, held between reads as the macros hold their
   +    // read data
   +    always_ff @(posedge clk) begin
   +      if (read_enable) begin
   +        read_source <= read_address[6];
   +      end
   +    end
   +
   +    assign read_data = read_source ? source_data_1 : source_data_0;
   +
   +  end else begin : g_unsupported
   +
   +    // Elaboration stops on any other depth
   +    $error("fred_sram_1r1w: DEPTH %0d, only 64 and 128 are built", DEPTH);
   +
   +  end
    
    endmodule

1.2 Synthesis and outline
-------------------------

Synthesis of the derivative with ``fred``'s settings gave 58,837 standard
cells (``fred``: 57,045) and exactly 36 ``fakeregfile_64x64`` macros, none of
``fakeregfile_128x64``. The first floorplan sized the core from the LEF
areas of that netlist, with scan flops counted at the size of their scan
twins, at 52% and 1.6:1. Its sites and rows were then frozen in
``flow/levels/fred_rf64.tcl``, and the floorplan check now holds the die to
them.

.. table:: Frozen outline of fred_rf64

   ======================== =============================
   Figure                   Value
   ======================== =============================
   sites x rows             4432 x 554
   core                     239.328 x 149.580 um
   die                      243.648 x 153.900 um
   die area                 37,497.43 um2
   cell area (scan twins)   9,936.5 um2
   macro area               8,426.9 um2 (36 x 234.08)
   tap area                 298.5 um2 (0.83% of the core)
   utilization at floorplan 52.13%
   ======================== =============================

This die is the derivative's die-area goal. The outline is not to change
without a reason from a report.

The staging row lies 8 um under the north edge. Each staging memory is a
column of two macros 0.992 um apart (the even source's at y 115.728 um,
the odd one's at 86.736 um), lo columns MY and hi columns R0 across an
8.002 um pair channel, with 5.196 um between pairs. The scoreboards stand
5.984 um under the row at y 52.752 um.

The read selects were planned before placement by
``flow/rf64/read_select.tcl``. Of the 1,024 select bits, 328 also fed the
compare and slot-fold cone. Each of those became an SLVT select that drives
the cone alone, plus an LVT copy that drives the six head payload registers.
The other 696 feed the payload registers only and were left as synthesized.

2 Stages
========

.. table:: Worst slack of each stage (ps), the flow's own reading

   ================ ============ ============ ============ ============
   Stage            rf64 setup   rf64 hold    fred setup   fred hold
   ================ ============ ============ ============ ============
   placement        +41.4        -5.6         +48.5        -7.3
   clock tree       +27.7        +6.2         +29.0        +5.1
   global route     +22.6        +10.0        +25.6        +10.0
   ================ ============ ============ ============ ============

The clock tree reached 289.0 to 302.4 ps of insertion on ``clk_core``
(13.4 ps skew by the builder, 59.9 ps over every way and edge by the timer).
Global route added 815 hold buffers in its repair.

3 Overflow and congestion
=========================

The router's last pass ended with 1 track over on 1 gcell edge, which its
extra iteration cleared. The final congestion report is zero on every
layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              638798        100776           15.78%             0 /  0 /  0
   M3              992884        287871           28.99%             0 /  0 /  0
   M4              746781        224879           30.11%             0 /  0 /  0
   M5              886100        176896           19.96%             0 /  0 /  0
   M6              763008        210828           27.63%             0 /  0 /  0
   M7              790607        181151           22.91%             0 /  0 /  0
   Total          4818178       1182401           24.54%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (80.9, 95.8) (83.2, 98.0) um: 121% of what detailed routing can fill; 2.3% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 843520 um

``fred`` at the same stage reads 121% at its tightest area and 2.4% of the
die above 100%, with 726,975 um of wire. The derivative's tightest area
lies at the pin edge of a lower hi macro (d1 p0_hi), where the pins of the
odd source's macro meet their wires on M4.

4 Tracks across the staging row
===============================

``make rf64-row-tracks`` counts the global-route guides across three
horizontal cuts of the row: through the upper macros, through the gap
between the macros, and through the lower macros. Demand is one track for
each net and gcell column whose guide crosses the cut. ``fred``'s row was
counted at its middle for comparison. The table gives the use of all spans
of a kind, with the fullest gcell column in parentheses.

.. table:: Use of the vertical layers across the staging row (%)

   ===================== =========== =========== ================= =================
   Cut                   Macros M5   Macros M7   Channels M3/M5/M7 Gaps M3/M5/M7
   ===================== =========== =========== ================= =================
   rf64 upper (129.96)   1 (17)      10 (33)     25/22/25 (50)     14/11/16
   rf64 gap (115.14)     9 (75)      28 (78)     55/57/56 (83)     12/9/11
   rf64 lower (100.89)   17 (75)     34 (78)     54/54/58 (83)     11/11/14
   fred middle (114.00)  4 (33)      17 (44)     28/23/28 (56)     8/8/15
   ===================== =========== =========== ================= =================

The lower half of the row carries about twice ``fred``'s load in the pair
channels and over the macros, because the read data of the upper macros
and the nets between the release regions and the egress band cross it.
The fullest gcell column of a channel uses 83% of its free M5 tracks. The
upper half is nearly empty. The congestion maps are
``doc/images/rf64_gr_congestion.png`` (every layer) and
``doc/images/rf64_gr_congestion_vertical.png`` (M3, M5 and M7), drawn from
this count.

5 Read and write paths
======================

``make rf64-read-write-paths`` times the paths of each staging memory at
SS in mode func on the global-route estimate and sums the guide length of
every net on each path.

.. table:: Worst read and write paths at global route (ps)

   ================================== ========== ========== ==========
   Path                               rf64       fred       rf64 wire
   ================================== ========== ========== ==========
   macro to head (compare cone)       +40.4      +39.8      175 um
   select register to head            +28.9      none       254 um
   macro to payload register          +487.4     +560.4     93 um
   write register to macro input      +352.9     +439.7     254 um
   ================================== ========== ========== ==========

The macro read path keeps ``fred``'s margin, so the split select holds the
estimate of the plan. The new limiter of the heads is the select
register: ``read_source`` of a hi memory drives 64 selects through a
buffer tree (fanout 43 at its widest) before the compare cone. Its worst
path, d2 p1_hi to ``head_oldest[3]``, has 19 cells and 22.5 ps of wire.
The hi memories' read buses are about 1.9 times as long as the lo ones'
(about 4,000 um against 2,150 um a memory). Each write register bit drives
the four macros of its half in both pairs through one inverter.

6 Endpoint slack against fred
=============================

The histograms of ``flow/margin_histogram.tcl`` were made at placement,
with ideal clocks (``MARGIN_IDEAL=1``, as the flow times that stage), and
at global route with the tree propagated.

.. table:: Worst setup slack by structure (ps)

   ========== ============ ============ ============ ============
   Structure  rf64 placed  fred placed  rf64 route   fred route
   ========== ============ ============ ============ ============
   counters   +41.4        +91.4        +22.6        +25.7
   release    +47.5        +60.1        +32.9        +40.5
   heads      +42.5        +48.5        +28.9        +39.8
   ingress    +66.9        +61.3        +40.5        +47.9
   pointers   +66.4        +68.6        +46.8        +31.2
   egress     +92.4        +107.5       +39.9        +66.3
   credit     +134.2       +119.3       +56.3        +61.7
   other      +60.3        +85.4        +45.9        +26.3
   ========== ============ ============ ============ ============

At placement, 85 head endpoints of the derivative lie under +100 ps
against 54 in ``fred``. At global route the counts are 184 against 94.
The staging macros' own paths to the heads read +56.4 ps at placement
(``fred``: +49.0 ps), and the select registers' +62.3 ps. The worst head
endpoint at placement starts at the scoreboard's held sequence register.
By global route the select register paths lead, as section 5 shows. The
counters limit both levels at global route. Their paths in the derivative
were not examined further.

7 Early supply drop
===================

The sign-off's IR check reads only the configuration's final DEF, and
``signoff validate`` refuses an included configuration that names another.
So ``make rf64-early-ir`` estimated the static drop of the global-route
layout with the layout tool's own analysis. It used 1.5 mW in each macro,
the timer's vectorless activity for the cells (83 mW, about four times the
workload's), M8 and M9 at the extraction rules' resistance, and the 66
bump points of each rail in ``signoff/fred_rf64.toml``.

.. table:: Early static drop

   ===== ========== ======= ==========================================
   Rail  Drop       Limit   Worst at
   ===== ========== ======= ==========================================
   VDD   1.46%      2%      (228.8, 141.8) um, top of the d3 p1_hi column
   VSS   1.36%      2%      (182.6, 119.3) um, beside the d3 p0_lo column
   ===== ========== ======= ==========================================

Both rails stay under the plan's 1.5% mark, so the grid over the row was
not strengthened. The estimate is pessimistic in its cell power, and it is
not the sign-off's figure. ``make rf64-early-ir-fault`` raised the macros
to 6 mW, and the estimate then failed both rails, as it must (VDD 2.91%).

The power grid stage warned 648 times that no via fits between M4 and M5
(``PDN-0110``), 18 for each macro, all on VDD, against 5 warnings in
``fred``. The 64-word macro's M4 VDD rails end 0.096 um inside its edges
where the 128-word macro's end 0.048 um inside, so the macro strap nearest
one edge overhangs their ends and takes no via. The other straps still
join the rails: the sign-off's grid check found no VDD pin or shape cut off,
and its IR check passed (run rf64-first-signoff).

8 Verdict
=========

The global route has no overflow, the pair channels stay under 85% at their
fullest column, every endpoint keeps +22.6 ps by the flow's reading, and
the macro read path keeps ``fred``'s margin. The layout looks closed, so it
was routed without a change (run rf64-first-signoff). The two-row
alternative of the plan was not needed. The select register paths of the
hi memories, at +28.9 ps, are the heads' next limiter, and the lever planned
for them is one more level of macro clock lead.

The layout at global route is shown below (cells, macros and pins, from the
clock-tree DEF).

.. image:: ../doc/images/rf64_global_route.png

9 Not covered
=============

* Hold and the fast corner were not read at global route beyond the
  stage's own report.
* The track count leaves out cell pins and the router's layer adjustment.
* The early drop uses vectorless cell activity, and no sign-off check ran
  on a pre-route layout.
