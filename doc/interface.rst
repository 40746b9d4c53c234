================================
Sherman-FRED interface datasheet
================================

1 Function
==========

Sherman-FRED takes 128-bit quad records from four fine rasterizers on its
ingress ports (sources 0 to 3), looks up the owning die of each record's tile
in a 64-entry interleave table, and delivers the record on the egress port of
that die (destinations 0 to 3). A record leaves only when its primitive is the
oldest one that the coarse rasterizer has ticketed for its tile, so the
fragments of every tile reach their die in primitive order. The ticket stream
carries those tickets. The AHB-Lite port, on its own clock, holds the table,
the enables and the event counters.

Each destination releases at most one record per cycle, so the block moves up
to four records per cycle when the tiles in flight belong to four dies.

The datasheet covers three versions of the block. ``fred`` is the frozen
design. ``fred_eco`` adds a release throttle (section 13), with the same ports,
pins and timing. ``fred_metal`` adds to ``fred_eco`` a credit error flag in
STATUS (section 14). Everything else in this datasheet holds for all three.

2 Ports
=======

The ports are listed below by interface. Source and destination numbers run
west to east along their edge. Budgets are the external delay allowed before
the capturing edge (inputs) or after the launching edge (outputs).

.. table:: Ports

   ======================= ====== ======= ======== ============ ================
   Port                    Dir    Width   Edge     Clock        Budget in / out
   ======================= ====== ======= ======== ============ ================
   ``qin{s}_valid``        in     1       south    clk_core     360 ps
   ``qin{s}_data``         in     128     south    clk_core     360 ps
   ``qin{s}_ready``        out    1       south    clk_core     400 ps
   ``tkt_valid``           in     1       west     clk_core     400 ps
   ``tkt_data``            in     40      west     clk_core     400 ps
   ``tkt_ready``           out    1       west     clk_core     400 ps
   ``qout{d}_valid``       out    1       north    clk_core     580 ps
   ``qout{d}_data``        out    128     north    clk_core     580 ps
   ``qout{d}_credit``      in     1       north    clk_core     580 ps
   ``hsel``                in     1       east     clk_fabric   830 ps
   ``haddr``               in     12      east     clk_fabric   830 ps
   ``htrans``              in     2       east     clk_fabric   830 ps
   ``hwrite``              in     1       east     clk_fabric   830 ps
   ``hsize``               in     3       east     clk_fabric   830 ps
   ``hwdata``              in     32      east     clk_fabric   830 ps
   ``hready``              in     1       east     clk_fabric   830 ps
   ``hreadyout``           out    1       east     clk_fabric   830 ps
   ``hresp``               out    1       east     clk_fabric   830 ps
   ``hrdata``              out    32      east     clk_fabric   830 ps
   ``clk_core``            in     1       east     ..           1.125 GHz
   ``clk_fabric``          in     1       east     ..           600 MHz
   ``rst_core_n``          in     1       east     async        active low
   ``rst_fabric_n``        in     1       east     async        active low
   ``scan_en``             in     1       east     both         830 ps (scan)
   ``scan_in``             in     16      east     both         830 ps (scan)
   ``scan_out``            out    16      east     both         830 ps (scan)
   ======================= ====== ======= ======== ============ ================

The two clocks may run at any frequencies up to those listed, in any ratio.
The cycle counts of sections 7, 8, 10 and 13 hold at the listed frequencies.

Every ``ready`` output and every ``valid`` output comes straight from a
register. ``scan_en`` must be low in functional operation.

3 Transfers
===========

3.1 Ingress and tickets
-----------------------

A record or ticket is transferred at a rising edge of clk_core at which its
``valid`` and ``ready`` are both high. ``valid`` may rise at any time and must
then stay high with the data stable until the transfer. ``ready`` may fall
without a transfer. Each ingress port and the ticket port can take one
transfer in every cycle.

3.2 Egress and credits
----------------------

A flit is sent in every cycle in which ``qout{d}_valid`` is high. The block
sends a flit only while the port holds a credit, so the adapter must be able
to take every flit that it has a credit for. Each port holds 8 credits after
reset. A cycle with ``qout{d}_credit`` high returns one credit. The credit
input is registered at the pin and counts one cycle later, so a credit
returned in cycle n can be spent in cycle n + 2. With an adapter that returns
each credit k cycles after the flit, the loop is k + 3 cycles, and 8 credits
sustain one flit per cycle for k up to 5. The counter saturates at 8, and a
return beyond 8 is ignored and counted in CREDIT_ERRORS.

``qout{d}_data`` holds the last flit while ``qout{d}_valid`` is low, through a
core reset too.

4 Formats
=========

The record fields are given below. Markers (kind 1) carry the tile and
sequence of the run that they end; their other fields pass through unchanged.

.. table:: Record on ``qin{s}_data`` and ``qout{d}_data``

   ========= ================= ==============================================
   Bits      Field             Use
   ========= ================= ==============================================
   127       kind              0 quad, 1 tile-end marker
   126:115   tile_y            table index and slot
   114:103   tile_x            table index and slot
   102:95    quad_y, quad_x    4 bits each, passed through
   94:79     coverage          4 pixels by 4 samples, passed through
   78:63     sequence          primitive sequence, compared with the ticket
   62:31     depth             passed through
   30:0      attribute         attribute handle, passed through
   ========= ================= ==============================================

A ticket states that primitive ``sequence`` covers a tile.

.. table:: Ticket on ``tkt_data``

   ========= ========== ==========================
   Bits      Field      Use
   ========= ========== ==========================
   39:28     tile_y     table index and slot
   27:16     tile_x     table index and slot
   15:0      sequence   primitive sequence
   ========= ========== ==========================

Records leave the block bit for bit as they arrived.

5 Destination and slot
======================

The destination of a record or ticket is the interleave table entry with index
{tile_y[2:0], tile_x[2:0]}. Each destination keeps the tickets of up to 64
resident tiles, one ring of four tickets per slot. The slot of a tile is

   slot = {tile_y[2:0], tile_x[2:0]} XOR F

where bit j of F is the XOR of every bit i of U = {tile_y[11:3], tile_x[11:3]}
with i mod 6 = j (U[0] is tile_x[3]). The tiles of an aligned window of 8 rows
by 8 columns therefore get distinct slots. Tiles that share a slot share
its ring, so their runs are released in the order of their tickets and only
stall each other.

6 Ordering
==========

6.1 Rules for the sources and the ticket source
-----------------------------------------------

A *run* is the records of one primitive in one tile from one source: its quads
followed by one marker with the same tile and sequence. The block relies on
the following rules and does not detect a violation. A violation can hang a
destination.

1. The tickets of one tile arrive in primitive order.
2. Every run has its ticket, and every ticket is followed by exactly one run.
   A run with no quads is a lone marker.
3. All runs of one primitive come from one source.
4. Each source sends its runs in the order of their tickets. The coarse
   rasterizer issues the tickets of a batch of primitives tile by tile, in the
   walk order of the fine rasterizers, and a batch holds at most one primitive
   per source. Across tiles the order of tickets is otherwise free.
5. A source sends the records of a run without records of another run in
   between.

Rules 3 and 4 are needed because only the sequence is compared. With two
primitives of one source in one batch, a tile's oldest ticket can belong to a
run that waits behind another tile's run in the same queue. With one primitive
split over two sources, a run of another tile that shares the slot can match
and retire the wrong ticket.

6.2 What the block guarantees
-----------------------------

Every accepted record leaves exactly once, on the port of its destination, and
unchanged. For each tile, the runs leave in the order of the tile's tickets.
The records of a run leave in the order in which they arrived, with the marker
last. Between tiles, and between runs of different tickets that are both
oldest in their slots, the order is free.

7 Concurrent requests
=====================

The outcome where requests meet on one resource is given below. Where the
table says "free", either order is correct and a testbench must accept both.

.. table:: Requests on one resource

   ============================================ ================================================
   Case                                         Outcome
   ============================================ ================================================
   Two or more sources with records for one     One record per cycle is written. The grant stays
   destination in one cycle                     with the source that holds it until that source's
                                                marker is taken, it has no record for the
                                                destination, or its queue there is full. It then
                                                passes in round-robin order. A run is therefore
                                                not interleaved with another source's records
                                                unless its source stalls.
   Several heads of one destination eligible    One is released per cycle, in round-robin order
   in one cycle                                 (the last winner gets the lowest priority).
                                                Order between them is free.
   Ticket insert and marker retire on one slot  Both take effect. The new ticket goes into the
   in one cycle                                 lane after the last ticket before the retire, and
                                                the count is unchanged.
   Ticket for a slot that holds four tickets    The ticket waits in the board of its destination
                                                until a marker of that slot is released, and it
                                                is inserted in a later cycle. Tickets for other
                                                destinations pass it. The next ticket for the
                                                same destination waits in the ticket pipeline,
                                                and every ticket behind that one waits too.
   Ticket arriving close to its run's first     A ticket is inserted at the third clk_core edge
   record                                       after its transfer at the earliest. A record
                                                that reaches an idle queue head is looked up at
                                                the fifth edge after its own transfer. It leaves
                                                7 cycles after its own transfer, or 4 cycles
                                                after its ticket's if that is later. When the
                                                insert falls on the lookup's edge (ticket
                                                transferred 2 cycles after the record), the
                                                lookup is repeated and the record leaves one
                                                cycle later. A record whose slot is looked up
                                                for another queue of its destination as it
                                                reaches its head buffer takes that copy and can
                                                leave 6 cycles after its transfer.
   Records of several queues of one             One scoreboard lookup runs per destination and
   destination that need a lookup at once       cycle, so the later ones wait a cycle each. Their
                                                release times are then free, their order is not.
   Credit returned in the cycle of a send       Both count, for a return in the cycle in which
                                                the flit is on ``qout{d}`` or in the cycle
                                                before. A return made two cycles before the
                                                flit, while the port holds 8 credits, reaches
                                                the counter at the edge of the send and is
                                                beyond 8. The count never exceeds 8.
   Counter read while it counts                 The read returns the count of every event up to
                                                two clk_core cycles before the cycle of the
                                                access (section 8). Counters change two edges
                                                after their event.
   CLEAR written while counters count           Every counter is zero after the write. Events
                                                from the cycle of the access (section 8) onward
                                                count.
   Table write while CTRL.ENABLE is set, or     ERROR. The table keeps its contents.
   while STATUS.IDLE is clear
   CTRL write that changes ENABLE or a source   Allowed. ``ready`` changes at the edge after
   enable                                       the one at which the write takes effect
                                                (section 8), so a write that clears an enable
                                                can let one more transfer through at that edge.
   AHB access while rst_core_n is asserted      ERROR, with no effect, except within 8
                                                clk_fabric cycles after either edge of the
                                                reset. See section 10.
   AHB access while rst_fabric_n is asserted    Not taken. ``hreadyout`` is high and ``hresp``
                                                OKAY during the reset.
   ============================================ ================================================

8 Control port
==============

The AHB-Lite slave takes single 32-bit transfers on clk_fabric. A transfer is
addressed at a rising edge with ``hsel``, ``hready`` and ``htrans`` = NONSEQ
(2'b10). The cases below are answered at once, in the fabric domain, with
ERROR and no effect:

* ``htrans`` = SEQ (2'b11), because only single transfers are supported,
* ``hsize`` other than 3'b010,
* ``haddr[1:0]`` other than 0.

IDLE and BUSY are no transfer. Every other transfer is passed to the core
domain. ``hreadyout`` stays low until the core answers. Counted from the edge
of the address phase to the edge at which the transfer completes, an OKAY takes
6 to 8 clk_fabric cycles and an ERROR from the core one more. A transfer
addressed at the edge at which the transfer to the core before it completes, or
at the next edge, takes up to 10 cycles (11 for ERROR), because the handshake
of the transfer before must first return to idle. The core performs the access
at one clk_core edge, 5 to 8 edges after the address phase, or up to 10 edges
for such a transfer, and a write takes effect at that edge. The clk_core cycle
that ends at that edge is the cycle of the access, from which sections 7 and
14.2 time counter reads, CLEAR and the enables. The answer is OKAY, or ERROR
for the cases of section 9. ERROR takes the usual two cycles (``hresp`` high
with ``hreadyout`` low, then both high). ``hwdata`` is taken in the data phase.
``hrdata`` is valid in the last cycle of a read and holds its value until the
next read completes with OKAY. A read answered ERROR leaves ``hrdata``
unchanged.

9 Registers
===========

All registers are 32 bits wide and live in the core domain. Offsets are on
``haddr[11:0]``.

.. table:: Register map

   ============== ============= ======= ============ ===============================================
   Offset         Name          Access  Reset        Fields
   ============== ============= ======= ============ ===============================================
   0x000          ID            RO      0x46524544   constant
   0x004          CTRL          RW      0x00000FF0   bit 0 ENABLE, bits 7:4 SOURCE_ENABLE,
                                                     bits 11:8 DEST_ENABLE, bit 16 CLEAR
   0x008          STATUS        RO      see below    empty and idle flags, and the credit error flag
                                                     of ``fred_metal``
   0x00C          THROTTLE      RW      0x00000000   ``fred_eco`` and ``fred_metal``, see section 13;
                                                     unmapped in ``fred``
   0x040..0x04C   TABLE0..3     RW      0xE4E4E4E4   interleave table, sixteen entries a word
   0x080 + 16d    QUADS_d       RO      0            quads sent on ``qout{d}``
   0x084 + 16d    MARKERS_d     RO      0            markers sent on ``qout{d}``
   0x088 + 16d    TICKET_WAIT_d RO      0            cycles waiting for a ticket
   0x08C + 16d    CREDIT_WAIT_d RO      0            cycles waiting for a credit
   0x0C0 + 4s     RECORDS_s     RO      0            records accepted on ``qin{s}``
   0x0D0          TICKETS       RO      0            tickets accepted
   0x0D4          TICKET_STALLS RO      0            cycles a ticket waits for a busy board
   0x0E0 + 4d     CREDIT_ERRORS RO      0            credit returns beyond 8 on ``qout{d}``
   ============== ============= ======= ============ ===============================================

Reads of unmapped offsets return 0 with OKAY. Writes to unmapped offsets and
to read-only registers get ERROR. Bits of CTRL outside its fields read 0 and
are ignored on write.

The CTRL fields are given below. At reset ENABLE is clear and every source and
destination is enabled, so software writes the table first and then sets
ENABLE.

.. table:: CTRL fields

   ====== ============== ==========================================================
   Bits   Field          Use
   ====== ============== ==========================================================
   0      ENABLE         intake of records and tickets on every port
   7:4    SOURCE_ENABLE  intake on ``qin{s}`` (bit 4 + s), gated with ENABLE
   11:8   DEST_ENABLE    release on ``qout{d}`` (bit 8 + d)
   16     CLEAR          write 1 to clear every counter, reads 0
   ====== ============== ==========================================================

With intake disabled, ``qin{s}_ready`` (or ``tkt_ready``) is low and what is
already inside keeps draining. A disabled destination releases nothing and
keeps its records.

The STATUS fields are given below. An empty flag is 1 when its part is empty.

.. table:: STATUS fields

   ====== ================= ==========================================================
   Bits   Field             Use
   ====== ================= ==========================================================
   3:0    INGRESS_EMPTY     skid buffer and request register of source s (bit s)
   7:4    QUEUE_EMPTY       write register, four queues and head buffers of destination d
   11:8   BOARD_EMPTY       every slot count of destination d is 0 and its scoreboard holds
                            no ticket (a ticket for a full slot waits there, not in the
                            ticket pipeline)
   12     TICKET_EMPTY      ticket pipeline holds no ticket
   16     IDLE              ENABLE clear and bits 12:0 all set
   17     CREDIT_ERROR      ``fred_metal`` only, see section 14; reads 0 in ``fred`` and
                            ``fred_eco``
   ====== ================= ==========================================================

Entry i of the interleave table, with i = {tile_y[2:0], tile_x[2:0]}, is held
in TABLE[i / 16], bits 2(i mod 16) + 1 to 2(i mod 16). The reset value maps
entry i to destination i mod 4, so the die of a tile is tile_x mod 4. A table
write is accepted only while STATUS.IDLE is set, because a tile whose die
changes with records or tickets in flight would be split over two destinations
and never retire. Software first stops the rasterizers and the ticket source at
a tile boundary, waits until every issued ticket has its run, clears ENABLE and
waits for IDLE.

The counters are 32 bits wide and wrap. A destination waits for a ticket in a
cycle in which it sends nothing and a queue head with its ticket copy present
holds a record whose sequence is not the oldest ticket of its slot (or the
slot holds no ticket). Cycles in which a head still waits for its copy do not
count. It waits for
a credit in a cycle in which it sends nothing and a head could leave but the
port holds no credit.

TICKET_STALLS counts the cycles in which the ticket pipeline holds a ticket
whose board is busy, with the ticket that it took in the cycle before or with a
ticket that waits for a full slot. A ticket that waits in its board is not
counted.

10 Resets
=========

Both reset inputs are asynchronous and active low. Each is sampled by a
two-stage synchronizer on its own clock, and no flip-flop has an asynchronous
reset. The core reset passes two more register stages, so the core registers
take their reset values from the fifth clk_core edge after ``rst_core_n`` falls,
and the fifth edge after it rises is the first with normal operation. The
fabric logic likewise resets from the fourth clk_fabric edge after
``rst_fabric_n`` falls, and takes its first address phase at the fourth edge
after it rises. A transfer at the edges before the reset acts may still be
taken and is then lost to the reset.

Each reset must be held low for at least 32 clk_core cycles and 16 clk_fabric
cycles, with both clocks running. That covers both synchronizers, the fan-out
stages, the return of the clock-crossing handshake to idle, and the time the
other domain needs to see the reset (two synchronizer stages and one cycle to
act).

.. table:: Effect of each reset alone

   ================ ================================================================
   Reset            Effect
   ================ ================================================================
   ``rst_core_n``   Empties every skid buffer, queue, head buffer and scoreboard,
                    restores 8 credits on every egress port, clears every counter
                    and returns CTRL and the table to their reset values. Every
                    ``ready`` and ``valid`` output is low while the core logic is in
                    reset. The AHB slave answers ERROR, with no effect, to every
                    transfer while it sees the core in reset, which it does from at
                    most 8 clk_fabric cycles after ``rst_core_n`` falls. A transfer
                    in flight when ``rst_core_n`` falls, or whose address phase lies
                    within 8 clk_fabric cycles after either edge of ``rst_core_n``,
                    may get ERROR with no effect or OKAY with its effect (an effect
                    before the reset acts is then undone by it). Later transfers get
                    OKAY.
   ``rst_fabric_n`` Returns the AHB slave to idle (``hreadyout`` high, ``hresp``
                    OKAY) and takes no transfer while it lasts. A transfer in flight,
                    addressed before ``rst_fabric_n`` falls, is lost. A write in it
                    still takes effect, with the ``hwdata`` value present at the edge
                    after its address phase. A write that the slave takes at an edge
                    after ``rst_fabric_n`` falls, before the reset acts, may or may
                    not take effect.
                    The core keeps running with its configuration and counters.
   ================ ================================================================

Records, tickets and credits that are in flight when the core is reset are
lost, so ``rst_core_n`` must be asserted together with the resets of the fine
rasterizers, the ticket source and the receive side of every adapter. A run, a
ticket ring or a credit count cut in half cannot be resumed. After a core reset CTRL.ENABLE is clear, so every ``ready`` stays low
until software has written the table and set ENABLE. A source may raise
``valid`` in the first cycle after the reset and hold it until ``ready``.

11 Latency and throughput
=========================

The latency of a record through an idle block is 7 clk_core cycles, counted
from the ingress transfer edge to the first cycle in which ``qout{d}_valid`` is
high. The limit is 8. A record that follows a record of the same tile in its
queue needs no scoreboard lookup, and a queue that holds a long run releases one
record per cycle.

Each destination releases at most one record per cycle. The sustained workload,
with its tiles spread over all four dies, gives at least 3.6 quads per cycle
over the four egress ports.

12 Scan
=======

The block has 16 scan chains from ``scan_in[c]`` to ``scan_out[c]``, shifted
while ``scan_en`` is high with both clocks at 100 MHz from one tester source.
Every flip-flop is on a chain. The clk_fabric flip-flops are at the end of one
chain behind a lockup latch. In functional operation ``scan_en`` is low and
``scan_out`` carries no data.

13 Release throttle
===================

``fred_eco`` limits the number of quad records that each destination releases
in every window of 16 clk_core cycles. In ``fred`` the offset 0x00C is
unmapped, so a read returns 0 and a write gets ERROR.

13.1 Register
-------------

THROTTLE is read and written through the control port like CTRL. Its fields
are given below. Bits outside them read 0 and are ignored on write, and a write
never gets ERROR. The core reset clears the register.

.. table:: THROTTLE fields

   ========== ======== ============================================================
   Bits       Field    Use
   ========== ======== ============================================================
   8d+4:8d    LIMIT_d  quads that destination d may release in one window
                       (d = 0 to 3), 0 for no limit
   ========== ======== ============================================================

A LIMIT_d of 16 or more never holds a release, because a destination releases
at most one record per cycle.

13.2 Windows
------------

Each destination keeps a window counter that runs from 0 to 15 and wraps. The
counters of all four destinations are cleared by the core reset and run in
lockstep. The cycle that begins at the fourth clk_core edge after
``rst_core_n`` rises, the last edge at which the core takes its reset values,
is cycle 0 of the first window. A destination counts the quad records that it
releases in the current window. Tile-end markers are not counted. Once the
count reaches LIMIT_d, the destination releases nothing, neither quads nor
markers, until the next window begins. The records stay in their queues.

A record released in a cycle is on ``qout{d}`` in the next cycle, so at the
ports window n covers the 16 cycles that begin at the edges 16n + 5 to
16n + 20 after ``rst_core_n`` rises. The two rules below hold at the ports for
these aligned windows.

1. In a window in which destination d has a backlog of releasable quads in
   every cycle, holds a credit in every cycle and has no marker due, and in
   which THROTTLE is not written, exactly min(LIMIT_d, 16) quad flits leave
   on ``qout{d}`` (16 when LIMIT_d is 0).
2. A window that can contain a THROTTLE write carries at most the larger of
   the old and the new LIMIT_d quad flits (any number when either is 0).
   THROTTLE takes a write at the clk_core edge at which the core performs the
   access (section 8), so the window of a write cannot be told exactly from
   the control port.

Fewer quads leave where the backlog, the credits or the tickets run short, and
a released marker takes a cycle without counting.

13.3 Writes, enables and counters
---------------------------------

THROTTLE takes a written value at one clk_core edge, and the new LIMIT_d
governs release from the cycle that begins at the next edge. It is compared
with the count of the current window. A lower limit can therefore stop the rest of a window at once, and a
higher one can release more in the same window. CTRL.DEST_ENABLE and the
throttle act together: a destination releases only while both allow it, and
its window counter runs in either case.

A cycle that the throttle holds is counted like a cycle with DEST_ENABLE
clear. TICKET_WAIT_d counts it when a queue head with its ticket copy present
waits for its ticket, and CREDIT_WAIT_d counts it when a head could leave but
the port holds no credit. A cycle in which a head could leave and a credit is
present, but the throttle holds the release, counts in neither. QUADS_d and
MARKERS_d count what leaves, as before.

13.4 Resets
-----------

.. table:: Effect of each reset on the throttle

   ================ ================================================================
   Reset            Effect
   ================ ================================================================
   ``rst_core_n``   Clears THROTTLE, every window counter and every count. The first
                    window after the reset begins as given in section 13.2.
   ``rst_fabric_n`` No effect on THROTTLE, the windows or the counts. A THROTTLE
                    write in flight still takes effect, and one taken at an edge after
                    the reset pin falls may or may not (section 10).
   ================ ================================================================

14 Credit error flag
====================

``fred_metal`` keeps a record in STATUS of any credit return beyond 8 since the
last CLEAR or core reset, so that software can test all four egress ports for
an over-return with one read. The flag is STATUS bit 17, CREDIT_ERROR. The
throttle of section 13 and every other function are the same as in
``fred_eco``.

The bit is defined only in parts built from ``fred_metal``, and reads 0 in
``fred`` and ``fred_eco``. ID reads 0x46524544 on every version, so software
can tell ``fred_metal`` from the others only by the revision of the chip that
contains the block. Software that must run on every version reads
CREDIT_ERRORS_0 to CREDIT_ERRORS_3 instead.

14.1 Register
-------------

The STATUS fields of ``fred_metal`` are given below. The other bits read 0, and
a write to STATUS gets ERROR as on the other versions.

.. table:: STATUS fields of fred_metal

   ====== ================= ==========================================================
   Bits   Field             Use
   ====== ================= ==========================================================
   3:0    INGRESS_EMPTY     as in section 9
   7:4    QUEUE_EMPTY       as in section 9
   11:8   BOARD_EMPTY       as in section 9
   12     TICKET_EMPTY      as in section 9
   16     IDLE              as in section 9
   17     CREDIT_ERROR      a credit return beyond 8 on any ``qout{d}`` since the last
                            CLEAR or core reset, 0 after the core reset
   ====== ================= ==========================================================

14.2 Setting and clearing
-------------------------

CREDIT_ERROR is set by exactly the events that CREDIT_ERRORS_d counts, on any
of the four ports, at the same clk_core edge at which the counter takes the
event. A return on ``qout{d}_credit`` sampled at edge n that CREDIT_ERRORS_d
counts therefore sets the flag at edge n + 2. Once set, the flag stays set
through further errors until CLEAR is written with 1 or the core is reset. At
every clk_core edge the flag is 1 exactly when at least one CREDIT_ERRORS_d
holds a value other than 0, as long as no counter has wrapped. A read of
STATUS sees every error up to two clk_core cycles before the cycle of the
access (section 8), as a counter read does (section 7).

A CTRL write with CLEAR set clears the flag at the same edge as the counters,
and the flag follows the counters' rule of section 7: errors from the cycle of
the access onward count. An error in the cycle of the access therefore leaves
CREDIT_ERROR set after the write, and an error in the cycle before is cleared
with the counters. At the pin, a return sampled at the edge that begins the
cycle of the access sets the flag again, and one sampled an edge earlier does
not.

14.3 Resets
-----------

The effect of each reset on the flag is given below.

.. table:: Effect of each reset on CREDIT_ERROR

   ================ ================================================================
   Reset            Effect
   ================ ================================================================
   ``rst_core_n``   Clears the flag together with the counters. Credit returns
                    sampled at any edge up to the fourth clk_core edge after
                    ``rst_core_n`` rises set nothing. The first read that the slave
                    answers with OKAY after the reset returns 0, unless a credit
                    error has occurred since.
   ``rst_fabric_n`` No effect on the flag, which goes on being set by credit errors
                    while the reset lasts. The first read after the reset returns
                    the flag as it stands. A CLEAR write in flight takes effect, and
                    one taken at an edge after the reset pin falls may or may not
                    (section 10).
   ================ ================================================================
