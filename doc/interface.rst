Starling-FIE interface
======================

Starling-FIE takes one brick of smoothed potential on the grid link and the
particles of that brick on the particle link, and returns one force record for
every accepted particle on the force link. Software sets the scale factors and
the grid spacing over AHB-Lite. This document gives what you see at the ports
and registers of ``starling_fie`` and at the ports of the hardened partition
``fie_pipe``, fully enough to verify the block from.

All links move one beat in every ``core_clk`` cycle in which valid and ready
are both high at the rising edge. Outside a core reset, a sender never
withdraws a beat once valid is high. Bit 0 is the least significant bit, and fixed-point values are two's
complement unless stated otherwise.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - 1.1 GHz core clock
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``fabric_clk``
     - in
     -
     - 500 MHz bus clock, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - async
     - bus reset, active low
   * - ``grid_valid``
     - in
     - core
     - grid beat valid
   * - ``grid_ready``
     - out
     - core
     - grid beat accepted
   * - ``grid_data[63:0]``
     - in
     - core
     - two grid points, lower address in ``[31:0]``
   * - ``grid_last``
     - in
     - core
     - last beat of a brick
   * - ``part_valid``
     - in
     - core
     - particle beat valid
   * - ``part_ready``
     - out
     - core
     - particle beat accepted
   * - ``part_data[63:0]``
     - in
     - core
     - particle record
   * - ``part_last``
     - in
     - core
     - closes the brick's particle list; the beat carries no record
   * - ``force_valid``
     - out
     - core
     - force record valid
   * - ``force_ready``
     - in
     - core
     - force record accepted
   * - ``force_data[127:0]``
     - out
     - core
     - force record
   * - ``ahb_hsel``
     - in
     - fabric
     - slave select
   * - ``ahb_haddr[11:0]``
     - in
     - fabric
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - fabric
     - IDLE, BUSY, NONSEQ or SEQ
   * - ``ahb_hwrite``
     - in
     - fabric
     - write when high
   * - ``ahb_hsize[2:0]``
     - in
     - fabric
     - transfer size; only 2 (32 bits) is taken
   * - ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``
     - in
     - fabric
     - ignored
   * - ``ahb_hwdata[31:0]``
     - in
     - fabric
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - fabric
     - the previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - fabric
     - the slave's transfer ends
   * - ``ahb_hresp``
     - out
     - fabric
     - OKAY (0) or ERROR (1)
   * - ``ahb_hrdata[31:0]``
     - out
     - fabric
     - read data
   * - ``scan_en``
     - in
     -
     - scan shift enable, low in functional operation
   * - ``test_mode``
     - in
     -
     - bypasses the reset synchronizers, low in functional operation
   * - ``scan_in[24:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[24:0]``
     - out
     -
     - scan chain outputs

The scan ports are 5 chains of the top followed by 5 chains of each pipe
(``fie_pkg::SCAN_CHAINS``). Chains 0 to 3 of the top are on ``core_clk`` and
chain 4 is on ``fabric_clk``. Chain ``5 + 5*q + c`` is chain ``c`` of
``u_pipe<q>``. In the RTL the top's own scan outputs are low; the chains are
stitched in the layout.

Data formats
------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - format
   * - grid point
     - 32-bit signed potential
   * - grid beat
     - points ``2b`` in ``[31:0]`` and ``2b+1`` in ``[63:32]`` of beat ``b``.
       Point ``p = x + 19*y + 361*z`` with x, y in 0..18 and z in 0..10. A
       brick is 3,971 points in 1,986 beats; the upper half of the last beat
       is ignored.
   * - particle record
     - ``[15:0]`` x, ``[31:16]`` y, ``[47:32]`` z, ``[63:48]`` charge q. The
       coordinates are unsigned with 4 integer and 12 fraction bits, in grid
       units of the brick. The charge is signed.
   * - force record
     - ``[31:0]`` Fx, ``[63:32]`` Fy, ``[95:64]`` Fz, each signed and
       saturated; ``[127:96]`` particle ID
   * - particle ID
     - ``[6:0]`` index of the record in its tile, in accepted order from 0;
       ``[8:7]`` tile; ``[31:9]`` brick count, from 0 after the core reset,
       modulo 2\ :sup:`23`

Function
--------

A particle with x = ``cx + ux`` (``cx`` the integer part, ``ux`` the 12-bit
fraction) and likewise y and z has the support points ``(cx+i, cy+j, cz+k)``
for i, j, k in 0..3. Its tile is ``t = 2*(y >= 8) + (x >= 8)``. A valid
particle has ``cz`` in 0..7; x and y are always valid.

Weights. For each axis the fraction powers are formed with truncation:

.. code-block:: text

   u1 = u                     (12-bit fraction, 0..4095)
   u2 = (u1 * u1) >> 12
   u3 = (u2 * u1) >> 12

The four weights ``W`` (six times the order-4 B-spline) and the four
derivatives ``D`` (twice its derivative) are 16-bit signed values with 12
fraction bits:

.. code-block:: text

   W0 = 4096 - 3*u1 + 3*u2 - u3        D0 = -4096 + 2*u1 - u2
   W1 = 16384 - 6*u2 + 3*u3            D1 = -4*u1 + 3*u2
   W2 = 4096 + 3*u1 + 3*u2 - 3*u3      D2 = 4096 + 2*u1 - 3*u2
   W3 = u3                             D3 = u2

Contributions. For the support point (i, j, k) with potential ``phi``, and
with ``>>>`` an arithmetic shift (rounding toward minus infinity):

.. code-block:: text

   ax  = (phi * Wx[i]) >>> 12          dx  = (phi * Dx[i]) >>> 12
   wyz = (Wy[j] * Wz[k]) >>> 12
   dyz = (Dy[j] * Wz[k]) >>> 12
   ydz = (Wy[j] * Dz[k]) >>> 12
   cx_ = (dx * wyz) >>> 12
   cy_ = (ax * dyz) >>> 12
   cz_ = (ax * ydz) >>> 12

Each accumulator is 48 bits and sums its 64 contributions modulo
2\ :sup:`48`; the order of the additions does not matter.

Output scaling. With the brick's scale factors ``s`` (16-bit signed) and
spacing shift ``h`` (0..15), for each axis:

.. code-block:: text

   p = (acc * q) >>> 16                (q the charge, 16-bit signed)
   f = (p * s) >>> (16 + h)
   F = f saturated to the 32-bit signed range

The 1/6 and 1/2 factors of the spline, the grid spacing and the sign of the
force (``F = -q grad phi``) are all folded into ``s`` and ``h`` by software.

Grid link
---------

Bricks arrive in order, each closed by a beat with ``grid_last`` high. The n-th
brick on the grid link (from 0 after the core reset) pairs with the n-th
particle list. ``grid_ready`` leaves a register with only the reset gate after
it, so the source may see ``grid_ready`` low for any number of cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - outcome
   * - ``grid_last`` on beat 1,986 of a brick
     - normal brick
   * - ``grid_last`` on an earlier beat (short brick)
     - the missing points read as zero; the short-brick counter counts one
   * - beats beyond 1,986 before ``grid_last`` (long brick)
     - the extra beats are accepted and dropped up to and including the beat
       with ``grid_last``; the long-brick counter counts one

The store holds two bricks. The link takes up to four beats more, and the
rest waits until all four pipes have taken plane 10 of the oldest brick.

Either link can run two bricks ahead of the other, since the store holds two
bricks and each pipe two lists, so a sender may send each brick and its list
one after the other in either order.

Particle link
-------------

A brick's particle list is any number of records followed by one beat with
``part_last`` high, which carries no record. An empty brick is one such beat.
The scale factors and spacing that a brick uses are the core's committed copy
when the first beat of its list (record or ``part_last``) is accepted.

Records of a tile must come in non-decreasing order of ``cz``. Records of
different tiles may be interleaved in any way.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - outcome
   * - a record with ``cz`` of 8 or more
     - dropped; range counter counts one
   * - a record whose ``cz`` is lower than that of the last accepted record of
       its tile in this brick
     - dropped; order counter counts one
   * - a 129th accepted record of a tile in one brick
     - dropped; overflow counter counts one (range and order are checked
       first)
   * - ``part_last`` with ``part_data`` of any value
     - closes the list; ``part_data`` is ignored

Dropped records get no index and no force record. The drop decision is taken
in arrival order, so the outcome does not depend on the timing of the link.
Indices count accepted records only, so a sender that matches force records
to its own records applies the same rules to its list. For example, records
of one tile with ``cz`` of 5, 2, 3 and 6 keep the first and the last, as
indices 0 and 1, and the order counter counts two.

Force link
----------

Every accepted particle gives exactly one force record. Records leave in no
fixed order: within a pipe they leave as their slots retire, and the merger
takes the four pipes round-robin. A brick's records all leave before any
record of the brick after the next one in the same tile; there is no other
ordering guarantee. ``force_ready`` may stay low for any time; the block then
stops taking grid beats and particles once its buffers are full and loses no
record.

Throughput
----------

With ``LANES`` lanes a pipe, a brick of ``128*LANES`` particles spread evenly
over the tiles and z-planes takes about 2,048 cycles, one particle every
``8*2/LANES`` cycles, and a brick load takes 1,986 cycles, so the lanes set the
rate.

AHB-Lite slave
--------------

The slave decodes 12 address bits, takes only 32-bit transfers, and inserts
no wait state on an OKAY response except to a transfer that the fabric reset
holds (see `Resets`_). ``ahb_hreadyout`` and ``ahb_hresp`` are low while the
fabric domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``SCALE_X``
     - RW
     - ``[15:0]`` scale factor s for Fx, signed; reset 0x1000
   * - 0x004
     - ``SCALE_Y``
     - RW
     - ``[15:0]`` scale factor for Fy; reset 0x1000
   * - 0x008
     - ``SCALE_Z``
     - RW
     - ``[15:0]`` scale factor for Fz; reset 0x1000
   * - 0x00C
     - ``GEOMETRY``
     - RW
     - ``[3:0]`` spacing shift h; reset 0
   * - 0x010
     - ``COMMIT``
     - RW
     - write with bit 0 high: commit; a write with bit 0 low does nothing.
       Read ``[0]``: a commit is pending
   * - 0x014
     - ``STATUS``
     - RO
     - ``[3:0]`` pipe q busy: it holds planes or records of a brick that it
       has not finished. Every pipe takes the planes of every brick, even with
       no record in its tile. ``[4]`` grid store holds a brick; ``[5]``
       ``force_valid`` is high
   * - 0x018
     - ``GRID_ERRORS``
     - RO
     - ``[7:0]`` short bricks, ``[15:8]`` long bricks
   * - 0x01C
     - ``PART_ERRORS``
     - RO
     - ``[7:0]`` overflow, ``[15:8]`` order, ``[23:16]`` range

Unused bits read as zero. The read fields of ``SCALE_*`` and ``GEOMETRY`` are
the software copy. The error counters stop at 255, are cleared only by the core
reset, and are seen over the bus a few cycles after they change (a snapshot
crosses to the fabric domain continuously). A brick counts when the grid store
takes its last beat, and a record when the dispatcher decides on it, which can
be long after its link transfer while the store or the pipes are full.
``STATUS`` comes with the same snapshot.

Errors. A transfer with ``ahb_hsize`` other than 2, to an offset above 0x01C
or not a multiple of 4, or a write to ``STATUS`` or an error counter, gets the
two-cycle ERROR response and changes nothing. IDLE and BUSY transfers get an
OKAY response with no wait. An address phase is taken only while
``ahb_hready`` is high.

Writes and commits. Writes change only the software copy. A commit copies
the software copy into the committed copy at once if no transfer to the core
is in progress, else when that transfer ends, and ``COMMIT[0]`` reads high
from the write of the commit until the core holds that committed copy. A
write while a commit waits for a transfer to end is taken by that commit. A
write after the commit has been applied changes the software copy only and is
taken by the next commit. Two commits while one is pending
merge into one that takes the software copy as it is when the commit is
applied.

Configuration crossing. The core pulls the committed copy with a four-phase
request and acknowledge after its own reset and after each commit. The
crossing assumes no ratio between the two clocks. The core
keeps its last complete copy until a new pull completes, so a pull cut by a
reset of either domain changes nothing, and the core then pulls again. After
the core reset and until the first pull completes, ``part_ready`` is low.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer
in their own domain; ``test_mode`` high bypasses the synchronizers. Hold each
reset low for at least four rising edges of its running clock. Each
synchronizer has two stages, and the released reset passes one more register
before the logic takes it, so a ready output is first high after the fourth
rising edge of its clock after the reset rises, or after the second with
``test_mode`` high.

While ``core_rst_n`` is low, ``grid_ready`` and ``part_ready`` are low and
``force_valid`` is low, from the moment it falls. Every brick, particle, force
and counter in the core domain is lost, the brick count restarts at 0, and the
committed copy is pulled again once the reset ends. ``part_ready`` stays low
after the reset until that first pull has completed, so the first brick
already uses the committed copy. The fabric domain keeps its registers. A core reset alone leaves the bus working, and reads of
``STATUS`` and the counters give the values of the last snapshot until a new
one arrives.

The grid and particle senders must take the core reset too. Each drops the
brick or list in progress when ``core_rst_n`` falls, and after the reset
starts with the first beat of a brick and the first beat of its particle
list. Bricks and lists pair only by their order after the reset, and the
block cannot tell a resumed brick from a new one, so a sender that resumed
in mid-brick would pair every later brick with the wrong list.

While ``fabric_rst_n`` is low, ``ahb_hreadyout`` and ``ahb_hresp`` are low, from
the moment it falls, so no ERROR cycle starts in the reset. The bus can still
give the slave an address phase while ``ahb_hready`` is high, for example when
a master outside the reset ends a transfer to another slave. Such a transfer,
and one whose data phase is open when the reset falls, waits with
``ahb_hreadyout`` low and completes after the reset as it would have without
it. A write then changes the registers that the reset has cleared, a read
returns their values after the reset, and a transfer that gets ERROR gets it
after the reset. A transfer whose first ERROR cycle came before the reset fell
gets both ERROR cycles again after it. Because the slave keeps its data phase
through the reset, it
learns at power-up that no data phase is open only at a rising edge with
``ahb_hready`` high. ``ahb_hready`` must therefore be high at one rising edge
of ``fabric_clk`` or more during the first fabric reset, as an AHB-Lite
interconnect's default slave gives while the masters are in reset.

The fabric reset returns the software and committed copies to their reset
values, and a pending commit is lost. Reads of ``STATUS`` and the counters
after it give the last snapshot until a new one arrives. The snapshot reads
zero, since the core reset has cleared the counters, after the two resets
have been low together, in either order, and after a fabric reset that falls
before the first snapshot after a core reset has crossed, about eight
``fabric_clk`` cycles after the core reset rises. A core reset that falls
before ``ahb_hreadyout`` is high again after a fabric reset may also clear
it.
The core keeps its copy and goes on working. A pull in progress when the
fabric reset falls is completed after it ends and gives the reset values;
otherwise the core does not pull again until the next commit.

After either reset ends, the first cycle in which a ready output is high is a
normal transfer. Apart from the grid and particle senders after a core reset,
a transfer offered while a ready is low waits.

Pipe partition ports
--------------------

``fie_pipe`` has no parameters that the top sets. Every port is registered on
both sides of the pipe edge, so each side owns about half of the cycle. The
three data links use credits: the sender holds a counter starting at the
receiver's buffer depth, sends a beat (valid high for one cycle) only with a
credit, and the receiver returns a credit (one-cycle pulse) for each beat that
leaves its buffer.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - port
     - dir
     - function
   * - ``core_clk``
     - in
     - clock
   * - ``core_rst_n``
     - in
     - the top's synchronized core reset; registered once at the pipe edge,
       and the top's own units use a second register of the same kind
   * - ``plane_valid``, ``plane_data[63:0]``, ``plane_last``
     - in
     - plane beats of the pipe's 11x11 points, point ``m = i + 11*j`` in
       beat ``m/2``, ``plane_last`` on beat 60; 8 credits
   * - ``plane_credit``
     - out
     - credit return for the plane link
   * - ``ptcl_valid``, ``ptcl_kind[1:0]``, ``ptcl_data[63:0]``
     - in
     - kind 0: a particle record; kind 1: a brick opens, ``[15:0]``,
       ``[31:16]``, ``[47:32]`` scale x, y, z and ``[51:48]`` spacing shift;
       kind 2: the brick's list closes. Every brick opens and closes at every
       pipe, in order. 8 credits
   * - ``ptcl_credit``
     - out
     - credit return for the particle link
   * - ``pforce_valid``, ``pforce_data[127:0]``
     - out
     - force records in the top-level format; 2 credits
   * - ``pforce_credit``
     - in
     - credit return from the merger
   * - ``status_busy``
     - out
     - the pipe holds a brick's particles or planes not yet finished
   * - ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - 
     - scan shift enable and the pipe's 5 chains

A pipe numbers bricks itself from 0 after its reset, one for each brick that
opens, and forms the particle ID from that count, the tile bits of the record
(``{y[15], x[15]}``) and the record's index in its tile.
