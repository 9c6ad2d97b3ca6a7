Trapani-TLAS specification
==========================

Trapani-TLAS (``tlas``) is the top-level stage of the ray-tracing core. It holds
up to 64 rays while the traversal unit walks the top-level BVH, caches the
top-level nodes and the instance records, transforms each ray that hits an
instance into object space, and sends the transformed ray east to BLAS
traversal. It also carries the 528-bit L1-to-texture return bus of a
neighbouring block from the north edge to the south edge. You integrate it as
one flat ASAP7 block clocked at 0.680 ns (1.47 GHz at SS, 0.63 V, 100 C).

The parameter ``SLICES`` sets the number of FMA slices in the transform. Its
value is 3, chosen within the accepted range of 3 to 9 in the section on size,
and the block reports it in the CONFIG register. Every figure in this document
is for ``SLICES`` = 3 unless it says otherwise.

The behaviour seen at each port and register, with the outcome wherever two
requests meet on one address or resource, is given in the document
"Trapani-TLAS interface". The faults found in the design and the test that
covers each are listed in "Trapani-TLAS design review".


Data flow
---------

A ray arrives from the west once per ray ID. Its origin, direction, tmin and
tmax (exactly 256 bits) are written into the world-ray save, and its mask,
flags and control state into the in-flight table. The world-ray save is the
block's only copy of the world ray and feeds every transform of that ray. The
traversal unit keeps its own copy for the box tests.

The traversal unit then drives three request channels, each with its own
response channel:

* node lookups, answered with the 64-byte node from the node cache,
* stack operations (PUSH and POP) on the ray's short stack,
* ray commands: INSTANCE, which carries an instance index, and RETIRE, which
  frees the ray ID.

INSTANCE looks up the instance cache, which is filled from L1 on a miss. If the
ray mask and the instance mask share no bit, the ray is culled and the response
says so. Otherwise the issue stage reads the world ray and broadcasts the
384-bit matrix and the 224-bit ray operand (origin, direction, tmax) to the
slices. tmin, the BLAS root, the instance ID, the ray ID and the flags follow
the ray in an in-order side queue. The response to INSTANCE is sent once the
object-space record has left east.

In normal operation the saved world ray never changes while the ray is in the
block. The BLAS stage
keeps each ray's closest hit and culls against the smaller of that hit and the
record's tmax, so no tmax update returns to this block.

Units
~~~~~

+------------------------------+--------------------------------------+-------------------------------------------------+
| unit                         | module                               | function                                        |
+==============================+======================================+=================================================+
| ray intake, in-flight table  | ``tlas_ray_table``                   | accepts rays, keeps the state of 64 ray IDs,    |
|                              |                                      | decodes INSTANCE and RETIRE                     |
+------------------------------+--------------------------------------+-------------------------------------------------+
| node cache                   | ``tlas_node_cache``                  | 2 ways x 256 sets x 64 B, one lookup per cycle, |
|                              |                                      | misses parked and answered from the fill        |
+------------------------------+--------------------------------------+-------------------------------------------------+
| instance cache               | ``tlas_instance_cache``              | 256 direct-mapped 64 B instance records         |
+------------------------------+--------------------------------------+-------------------------------------------------+
| ray stack                    | ``tlas_ray_stack``                   | world-ray save, 8-entry short stacks, spill and |
|                              |                                      | refill over L1                                  |
+------------------------------+--------------------------------------+-------------------------------------------------+
| transform                    | ``tlas_transform``,                  | broadcast to ``SLICES`` FMA slices,             |
|                              | ``tlas_fma_slice``, ``tlas_fma``,    | object-space record assembly                    |
|                              | ``tlas_fma_recode``,                 |                                                 |
|                              | ``tlas_fma_core``                    |                                                 |
+------------------------------+--------------------------------------+-------------------------------------------------+
| L1 port                      | ``tlas_l1_port``                     | arbiter of four clients, credits, tags,         |
|                              |                                      | response buffer                                 |
+------------------------------+--------------------------------------+-------------------------------------------------+
| BLAS port                    | ``tlas_blas_port``                   | east output register, credit counter            |
+------------------------------+--------------------------------------+-------------------------------------------------+
| stall                        | ``tlas_stall``                       | global stall decode and its local copies        |
+------------------------------+--------------------------------------+-------------------------------------------------+
| register port                | ``tlas_csr``                         | reg_clk side, request/acknowledge crossing,     |
|                              |                                      | core-side registers and counters                |
+------------------------------+--------------------------------------+-------------------------------------------------+
| pass-through                 | ``tlas_passthrough``                 | two-stage 528-bit pipe, north to south          |
+------------------------------+--------------------------------------+-------------------------------------------------+
| wrappers                     | ``tlas_sram_256x128``,               | macros, integrated clock gate, two-flop         |
|                              | ``tlas_sram_256x32``,                | synchronizer, reset synchronizer                |
|                              | ``tlas_sram_64x256``,                |                                                 |
|                              | ``tlas_clock_gate``, ``tlas_sync``,  |                                                 |
|                              | ``tlas_reset_sync``                  |                                                 |
+------------------------------+--------------------------------------+-------------------------------------------------+

Internal modules share ``clk``, ``reset`` (synchronous, active high, the
synchronized core reset) and ``stall``. A register holds when
``stall && !reset``, so reset wins over the stall.


Records
-------

Every record is a packed vector with bit 0 first. Within a vector of x, y and z
components, x is at the low end. Every field of 32 bits or less is an IEEE
binary32 value or an unsigned integer as its name says.

Ray record (272 bits, ``trv_ray_data``)

======================  ===========  ====================================
field                   bits         notes
======================  ===========  ====================================
origin x, y, z          [95:0]       x [31:0], y [63:32], z [95:64]
direction x, y, z       [191:96]     x [127:96], y [159:128], z [191:160]
tmin                    [223:192]
tmax                    [255:224]
ray ID                  [261:256]
mask                    [269:262]
flags                   [271:270]
======================  ===========  ====================================

The world-ray save word (256 bits) is bits [255:0] of the ray record.

Instance record (512 bits, one L1 line at instance_base + index x 64)

======================  ===========  =============================================
field                   bits         notes
======================  ===========  =============================================
matrix m[r][c]          [383:0]      element at [(4r + c) x 32 +: 32]
BLAS root               [447:384]
mask                    [455:448]
instance ID             [487:456]
reserved                [511:488]    ignored
======================  ===========  =============================================

In the matrix, row r = 0, 1, 2 gives the output component x, y, z, and column
c = 0, 1, 2 multiplies the input x, y, z. Column 3 is the translation.

Ray operand (224 bits, to the slices)

======================  ===========
field                   bits
======================  ===========
origin                  [95:0]
direction               [191:96]
tmax                    [223:192]
======================  ===========

Side record (136 bits, in the side queue)

======================  ===========
field                   bits
======================  ===========
tmin                    [31:0]
BLAS root               [95:32]
instance ID             [127:96]
ray ID                  [133:128]
flags                   [135:134]
======================  ===========

Object-space record (360 bits, ``blas_ray_data``)

======================  ===========  ============================
field                   bits         notes
======================  ===========  ============================
origin'                 [95:0]       transformed
direction'              [191:96]     transformed
tmin                    [223:192]    passed unchanged
tmax                    [255:224]    passed unchanged
BLAS root               [319:256]
instance ID             [351:320]
ray ID                  [357:352]
flags                   [359:358]
======================  ===========  ============================

Short-stack word (256 bits): pointer i (i = 0 to 7, bottom first) at
[32i +: 32].

Addresses
~~~~~~~~~

Every L1 address is the byte address of a 64-byte line, so bits 5:0 are zero.
The three base registers hold byte addresses and their bits 5:0 are ignored.

============================  ==============================================  ====================
object                        byte address                                    cache index
============================  ==============================================  ====================
node I (32 bits)              node_base + I x 64                              set I[7:0], tag I[31:8]
instance J (32 bits)          instance_base + J x 64                          set J[7:0], tag J[31:8]
spill block b of ray r        stack_base + (r x 8 + b) x 32                   none
============================  ==============================================  ====================

A spill or refill names the line that holds its 32-byte block (the address
above with bits 5:0 cleared). Because the base has bits 5:0 at zero, bit 5 of
the block address is b[0], so even blocks sit in the low half of a line and odd
blocks in the high half.

============  ==================================  ===============================
half          ``l1_req_byte_enable``              data
============  ==================================  ===============================
low (b even)  0x0000_0000_FFFF_FFFF               ``l1_req_data[255:0]``
high (b odd)  0xFFFF_FFFF_0000_0000               ``l1_req_data[511:256]``
============  ==================================  ===============================

A refill reads the whole line and takes the same half. Byte i of a line is at
bits [8i+7:8i] of ``l1_req_data`` and ``l1_rsp_data``.


Arithmetic
----------

The transform uses IEEE 754 binary32 fused multiply-add, r = a x b + c, with one
rounding to nearest even. ``tlas_fma``, the reference model and the
testbench's own checker all follow these rules, and results must match the
reference model bit for bit.

Inputs
   A subnormal input (a, b or c) is replaced by a zero of the same sign before
   anything else.

NaN
   Any NaN input, infinity times zero in either order, and infinity plus
   infinity of the other sign in the addition give the canonical quiet NaN
   0x7FC00000. No other result is NaN. Note that a subnormal times infinity is
   a NaN, because the subnormal is first flushed to zero.

Infinity
   Infinite operands follow IEEE. Infinity times a finite nonzero value is an
   infinity with the sign of the product, and infinity plus a finite value is
   that infinity.

Overflow
   A finite result whose rounded magnitude exceeds the largest finite value
   gives infinity with the sign of the result. Round to nearest even always
   rounds overflow to infinity.

Underflow
   The exact result is rounded to 24 bits with an unbounded exponent range. If
   that rounded magnitude is below 2^-126, the result is zero with the sign of
   the exact result. A value that rounds up to exactly 2^-126 is kept as the
   smallest normal number.

Exact zero
   If a x b + c is exactly zero, the sign follows IEEE round to nearest even.
   The result is -0 only when a x b and c are both zero with negative sign
   (-0 + -0). Every other exact zero is +0. Zeros from flushed inputs are zeros
   of their own sign.

No flags or exceptions are produced.

Transform chains
~~~~~~~~~~~~~~~~

Each output component r = 0, 1, 2 of the object-space ray is a fixed chain of
three FMAs over the columns x, y, z in that order::

   origin'[r]    = fma(m[r][2], oz, fma(m[r][1], oy, fma(m[r][0], ox, m[r][3])))
   direction'[r] = fma(m[r][2], dz, fma(m[r][1], dy, fma(m[r][0], dx, -0.0)))

The origin chain starts from the translation term. The direction chain starts
from the rounded product m[r][0] x dx, computed as an FMA with the addend -0.0
(0x80000000) so that a product of -0 keeps its sign. The order of each chain is
part of the rule, because every step rounds. tmin and tmax pass through
unchanged.


Ray intake and in-flight table
------------------------------

The in-flight table has one entry for each of the 64 ray IDs. An entry holds
the ray's mask and flags, whether it is active, its short-stack depth (0 to
8), the number of spilled blocks (0 to 8), the number of its spills not yet
acknowledged, whether a node lookup of it is unanswered, whether an INSTANCE of
it is unanswered, and whether a RETIRE of it is waiting.

A ray record is accepted on ``trv_ray_valid`` and ``trv_ray_ready``. The block
writes its 256-bit world part into the world-ray save at the ray ID, makes the
entry active with an empty stack and no spilled blocks, and counts it in
RAYS_IN in the first unstalled cycle after the transfer.

A ray record for an ID that is already active, or retiring, is a protocol
violation. It is accepted, overwrites the saved ray, restarts that ray's stack
and increments ERRORS. The count of that ray's unacknowledged spills is kept,
so the ray's RETIRE still waits for them. The ray's stack contents are
unspecified from then until its RETIRE, because a spill of the old stack and
one of the new stack can write the same block and L1 may perform them in
either order (case L1-5). No other ray is affected.

Commands are decoded as they are accepted:

===========  ==========================================  ==========================================
command      condition at acceptance                     outcome
===========  ==========================================  ==========================================
INSTANCE     ray active, no INSTANCE of it unanswered    instance lookup, then SENT or CULLED
INSTANCE     an INSTANCE of the ray is unanswered        ERROR, counted in ERRORS
RETIRE       ray active                                  RETIRED once the retire condition holds
any          a RETIRE of the ray is waiting              ERROR after RETIRED, counted in ERRORS
any          ray not active                              ERROR, counted in ERRORS
===========  ==========================================  ==========================================

An INSTANCE accepted while its ray is active and no RETIRE of it waits counts
as unanswered from its acceptance to its response, whatever that response is.
An INSTANCE accepted while an earlier one's ERROR is still owed is therefore an
ERROR too, and so is one accepted while the first is unanswered even if the
first is answered before the command leaves the command queue. An INSTANCE
accepted in the cycle of the response to the ray's previous INSTANCE is not a
second unanswered one. The decision is made from the ray's state in the cycle
of acceptance and is counted in ERRORS at the time given under Register map,
not at the decode. The command queue carries the decision to the decode, which
only keeps the ray's responses in order.

RETIRE is answered with RETIRED only when no spill of that ray is
unacknowledged and no INSTANCE of that ray is unanswered. From the acceptance
of RETIRE until then the ray is retiring. Its stack operations are answered
INACTIVE and change nothing, and its commands are answered ERROR. A ray record
for it is counted as a violation and the RETIRE still completes. The ID is free
from the cycle of the RETIRED response, and a ray record in that cycle or later
starts a new ray. Responses of one ray on the command channel leave in request
order, so an ERROR owed to a second INSTANCE follows the response to the
first. Responses of different rays may pass each other. The block may hold
``trv_cmd_ready`` low while a waiting RETIRE or an owed ERROR occupies the
command response path, or while the instance cache cannot take another
lookup.

Command response codes:

=====  ========  ===============================================================
code   name      meaning
=====  ========  ===============================================================
0      SENT      INSTANCE: the object-space record has left east
1      CULLED    INSTANCE: ray mask AND instance mask is zero, nothing sent
2      ERROR     INSTANCE while an INSTANCE of that ray is unanswered, or any
                 command for a ray ID that is not active or is retiring
3      RETIRED   RETIRE done, the ID is free
=====  ========  ===============================================================


Node cache
----------

The node cache holds 2 ways of 256 sets of 64-byte top-level nodes. The node
index I selects set I[7:0] and carries tag I[31:8] (24 bits). Each way keeps
its 512-bit line in four 256x128 data macros, and its tags in one 256x32
macro. The valid bits and one LRU bit per set are flip-flops, so an invalidate
clears them in one cycle.

A lookup reads the tags of both ways first and the data macros of both ways
one cycle later, in the cycle of the tag compare. The way select in the next
cycle then takes the data from the macro outputs before the following
lookup's read replaces them. Reading the data together with the tags would
leave the outputs to be overwritten while the select still needs them, and
reading only the hit way after the compare would put the response at t+5.

A fill installs into an invalid way (way 0 first), or else into the least
recently used way. A hit or an install makes its way the most recently used.

The cache takes one lookup per cycle. A hit is answered 4 unstalled cycles
after the cycle in which the request is accepted, within the bound of 5. Each
row below is one unstalled cycle. An install and an answer from a fill take
the lookup's place in the same stages.

=========  ======  ==========================================  ==================================
cycle      stage   lookup                                      install or answer from a fill
=========  ======  ==========================================  ==================================
t          accept  request accepted at the west port, ray      slot given to the fill engine,
                   and index registered                        ``trv_node_req_ready`` low
t+1        1       both tag macros read at the end of the      install: tag written and valid bit
                   cycle                                       set at the end of the cycle
t+2        2       tags at the macro outputs compared, hit     install: line written into the
                   and way registered, all eight data macros   four data macros of its way
                   read at the end of the cycle, fill table
                   searched for a fill of the line
t+3        3       data at the macro outputs, way select,      answer: fill data loaded into the
                   response register loaded at the west        response register
                   edge, a miss parked
t+4        out     ``trv_node_rsp_valid`` high with the node   answer: ``trv_node_rsp_valid`` high
=========  ======  ==========================================  ==================================

The compare in t+2 uses the tags read at the end of t+1 with the valid flops
as they stand in t+2. This is safe because every tag write takes a lookup slot
of its own. No lookup reads the tags in the edge in which an install writes
them, so the valid bit that a lookup compares always belongs to the tag it
read. Between the read and the compare only an invalidate can change the
valid bits, and it can only turn a hit into a miss.

A miss is parked in the miss queue and counted in NODE_MISSES. One fill is
requested per line. A later lookup of a line whose fill is outstanding joins
that fill and is also counted as a miss. Parked requests are answered from the
fill data in the order they were parked, and are not replayed through the tag
lookup, so a line evicted before its requesters are answered cannot starve
them. ``trv_node_req_ready`` is also low while the miss queue (8 entries in
each cache) could not take every lookup still in the pipeline.

The fill engine has the slot ahead of new lookups from the time it takes a
fill from the response buffer until the fill's last parked lookup is
answered. The install and each answer take one slot, and in that slot
``trv_node_req_ready`` is low, which keeps every accepted hit within its 4
cycles. The engine frees the fill only in a slot after its last answer. A
lookup accepted just before the install reads the tags before the install
writes them, misses at its compare, and parks in the next cycle, after the
install. It must still find the fill outstanding then (case NP-5). Freed in
the slot of its last answer, the fill could be taken by another line, whose
data would then answer that lookup.

At most one node lookup of a ray may be unanswered. This keeps a hit of a ray
from overtaking a parked miss of the same ray, which would break the order rule
or, if the hit were held back, the 5-cycle bound. A second lookup of a ray with
one unanswered is a protocol violation. It is still answered, in any order
relative to the first, and it increments ERRORS. A lookup accepted in the cycle
of the response to the ray's previous lookup is not a second unanswered one.
The node cache keeps a 4-bit count of each ray's unanswered lookups, raised as
a lookup enters stage 1 and lowered as its response leaves, and a lookup that
enters stage 1 while its ray's count is above 0 is counted in ERRORS. The cache
holds fewer than 16 lookups, so the count never wraps.

After an invalidate, every fill not yet written into the cache, whether still
at L1 or already in the response buffer, answers the requests parked before the
invalidate but does not install its line. No later request joins it. An
install counts as written in the edge that sets its valid bit. If that edge
also applies an invalidate, clearing the valid bits wins over the install's
valid set, and the line stays invalid (case NP-4).


Instance cache
--------------

The instance cache holds 256 direct-mapped instance records of 64 bytes. The
instance index J selects set J[7:0] with tag J[31:8]. Its data is four 256x128
macros read together (one 512-bit record) and its tags one 256x32 macro. It
follows the node cache's rules for misses, parked requests, fills and
invalidates, with one way. Every INSTANCE that passes the decode makes exactly
one lookup, counted in INST_HITS or INST_MISSES.

On a hit (or when the fill returns) the block tests the ray mask against the
instance mask. If they share no bit, the command is answered CULLED and nothing
is sent. Otherwise the matrix, the ray operand read from the world-ray save and
the side record are issued to the transform.


Ray stack
---------

The ray stack keeps two 64x256 macros, both addressed by ray ID:

* the world-ray save, written once per ray and read once per INSTANCE that is
  issued to the transform,
* the short stacks, one 256-bit word of 8 pointers per ray.

The short-stack macro has no write mask, so a PUSH reads, modifies and writes
the word.

Above 7 slices each of the two has a second 64x256 macro: the even bank keeps
the rays with an even ID and the odd bank those with an odd ID, each at the
ray's address. A write and a read of rays of opposite parity then share a
cycle: a ray write with an INSTANCE read in the save, and the second stage's
write with the next request's read in the short stacks. A refill's write still
holds both short-stack banks for its cycle, since it takes the second stage.
The block is built at 3 slices, with one bank each.

Stack operations
~~~~~~~~~~~~~~~~

A ray's stack holds up to 8 pointers in its word plus up to 8 spilled blocks of
8 pointers, 72 pointers in all.

==========================================  ===============================================  ========
case                                        action                                           status
==========================================  ===============================================  ========
PUSH, word has fewer than 8 pointers        pointer stored on top                            OK
PUSH, word full, fewer than 8 blocks        word spilled as block b = spilled count, word    OK
spilled                                     restarts with the new pointer
PUSH, word full, 8 blocks spilled           pointer not stored, sticky STATUS bit 0 set      OVERFLOW
POP, word not empty                         top pointer returned                             OK
POP, word empty, blocks spilled             last block (b = spilled count - 1) refilled,     OK
                                            its top pointer returned, 7 pointers remain
POP, word empty, nothing spilled            nothing changes, pointer 0                       EMPTY
any operation on a ray that is not active   nothing changes, pointer 0                       INACTIVE
any operation on a retiring ray             nothing changes, pointer 0                       INACTIVE
==========================================  ===============================================  ========

Each entry of the two-entry request queue keeps its ray's state at the
request's acceptance, taken from the in-flight table's next state in the cycle
of the transfer. A request can wait at the head behind other rays' operations
for tens of cycles, and a ray record or a RETIRED in that time does not change
its answer.

A refill is issued only when no spill of the ray is unacknowledged. This covers
the spill of the block being refilled, which matters because the L1 port gives
no order between a write and a later read of the same address (case L1-4).
Stack responses of one ray leave in request order, and responses of different
rays may pass each other. ``trv_stack_rsp_pointer`` is 0 for PUSH and for every
status other than OK.

Stack response codes:

=====  ==========  ===========================================================
code   name        meaning
=====  ==========  ===========================================================
0      OK          PUSH done, or POP with the pointer
1      EMPTY       POP with nothing on the stack and nothing spilled
2      OVERFLOW    PUSH beyond 72 pointers, pointer not stored, sticky bit set
3      INACTIVE    operation on a ray ID that is not active or is retiring,
                   nothing changes
=====  ==========  ===========================================================

Stack L1 operations in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stack counts its L1 operations in flight. An operation is counted from the
cycle in which its request transfers at the L1 port until its response arrives
in the response buffer. The limit is 2. The count is not held by the stall,
so a response that arrives during a stall lowers it and can end the stall.
The count starts at the transfer and not at the PUSH or POP. A spill counted
from its PUSH would raise the stall while its own request still waited at the
L1 port, and the stall would then block that request for ever.


Transform and FMA slices
------------------------

Each slice has one FMA and transforms one whole ray in a frame of 18 unstalled
cycles. Cycles 0 to 5 issue the first operation of the six chains (origin x,
y, z and direction x, y, z), cycles 6 to 11 the second and cycles 12 to 17 the
third. The second operation of a chain issued in cycle j needs the result of
the first, issued in cycle j - 6, so the FMA latency L must be at most 6
cycles. The FMA was planned in 4 to 5 stages and is built with L = 6, the
most the frame allows, so a chain never waits but has no cycle to spare.

A slice loads its operand registers (384-bit matrix plus 224-bit ray operand,
608 bits) from the broadcast bus once per ray, behind clock gates. With N
slices started on distinct cycles, the unit completes N rays every 18 unstalled
cycles. Completions fall on distinct cycles, so the east port sends at most one
record per cycle.

``tlas_transform`` takes a ray in a cycle with ``issue_valid``,
``issue_ready`` and ``!stall``. ``issue_ready`` is combinational from slice
state and means that some slice can take a ray in this cycle. ``out_valid``
and ``out_record`` are meaningful only with the stall low, and the BLAS port
takes the record in that same cycle. The stall already guarantees an east
credit.

``tlas_fma`` has the ports ``clk``, ``stall``, ``reset``, ``in_valid``,
``a``, ``b``, ``c`` (32 bits each), ``out_valid`` and ``result`` (32 bits),
with a fixed latency L (at most 6) in unstalled cycles.

Inside a slice the FMA is split in two. ``tlas_fma_recode`` turns the fetched
operands a and b into the radix-4 Booth digits of b, the multiplicand, the
product's exponent and its class, which the slice's issue register holds, and
``tlas_fma_core`` runs the six stages from there, with c taken from the issue
register or from the chain's previous result. ``tlas_fma`` is the two back to
back. Each stage sits behind a clock gate of its own, opened by ``!stall`` or
reset. The work is spread as follows:

==============  ================================================================
Cycle           Work
==============  ================================================================
fetch (slice)   one-hot operand select, Booth recoding, exponent sum
stage 1         partial products, two carry-save levels (13 to 6 rows), addend
                unpack, alignment distance
stage 2         three carry-save levels (6 to 2 rows), addend shift and
                inversion, merge with the addend, addend sticky bit
stage 3         50-bit carry-propagate add, increment of the addend's upper part
stage 4         negation by prefix OR, leading and trailing zero counts, zero
                test, overflow bounds
stage 5         normalizing shift, exponent adjustment and range checks,
                rounding sticky bit
stage 6         rounding to nearest even, special results, packing
==============  ================================================================


L1 port
-------

The L1 port serves four clients: node fill (0), instance fill (1), spill (2)
and refill (3). Each client offers ``req_valid`` and ``req_addr[41:0]``, and
the spill client also ``req_byte_enable[63:0]`` and ``req_data[511:0]``. The
port returns ``req_ready`` with the assigned ``req_tag[1:0]``, either because
the request transfers at the L1 pins in this cycle or because the port has
taken it into its request register. Responses reach the client as
``rsp_valid``, ``rsp_tag`` and ``rsp_data`` from the response buffer, and the
client consumes one with ``rsp_ready``. Every client handshake happens only in
a cycle with the stall low. The port grants the clients in round-robin order,
starting with the client after the one granted last, so a client that waits
for a tag is granted before any other client is granted twice.

Each request (read or write) takes one credit and one of four tags. The credit
counter is 3 bits, resets to 0, and counts up once for every cycle with
``l1_req_credit`` high. The credit and response inputs are registered at the
pins, so a pulse is counted, and a response reaches the buffer, one cycle
after it arrives. The partner returns at most 4 credits in all. A tag is
free again when its response has been consumed from the response buffer. The
buffer holds one 512-bit line for each tag, so it never overflows, and it keeps
filling while the stall is high. Reads have all 64 byte enables set. A write
is acknowledged by a response with its tag, and its data is ignored.


BLAS port
---------

The east output register sends one object-space record per cycle at most. The
credit counter is 4 bits and resets to 0. Each cycle with ``blas_ray_credit``
high adds one credit, one cycle later because the pin is registered, and each
record sent takes one. The partner returns at most 8 credits in all, its
buffer depth. The counter is not held by the stall.


Stall
-----

``stall`` is the OR of three flip-flops. Each is loaded in every cycle (never
held) with a flag for the next cycle, computed from registered state:

==========  ==========================================================
flop        set for the next cycle when
==========  ==========================================================
east        the BLAS credit counter's next value is zero
l1          the L1 credit counter's next value is zero
stack       the stack's L1 operations in flight will be at the limit of 2
==========  ==========================================================

The stall holds every pipeline register of the block in the cycle it is high,
through the clock-gate enable of each stage or the enable of a register without
a gate. Each macro wrapper clocks its macro only in an unstalled cycle with an
access (see Wrappers), so a stalled cycle gives the macro no edge and its read
data stays on its outputs.
There are no skid buffers. A transfer at any port happens only in a cycle with
the stall low, so every outgoing valid and every ready is gated with it.

The stall does not hold:

* the BLAS and L1 credit counters,
* the count of stack L1 operations in flight,
* the L1 response buffer, which keeps taking responses,
* the pass-through bus,
* the register port and its crossings,
* the invalidate pending bits,
* the stall-cycle counter,
* the three stall flops themselves.

The three flag flops are duplicated as separate registers for each port group
(west, north, east) plus the core set, and synthesis must keep every copy. The
port gating then uses a local copy and does not wait for the die-wide tree.

Reset has priority over the stall. While the core is in reset, every clock-gate
enable and register enable is forced on, so the synchronous reset reaches every
stage although both credit counters are zero. The stall flops reset to 0, and
every valid and ready output is low in reset regardless.

The stall is its own path group in every timing report. Its paths include the
enables of the macro clock gates.


Invalidate
----------

Writing CONTROL with bit 0 set marks an invalidate of the node cache as
pending, and bit 1 one of the instance cache. The pending bits are not held by
the stall. The register write is acknowledged once its pending bits are set.

A pending bit is cleared in the unstalled cycle in which its cache applies it.
Applying an invalidate clears every valid bit, marks every fill not yet
installed as no-install (at L1 or in the response buffer), and stops later
requests from joining those fills. The cache applies the pending bit in the
first unstalled cycle after it is set. A lookup accepted in that cycle is made
after the invalidate.

A node lookup accepted after the write's acknowledgement is seen at
``reg_ack`` never hits a line installed before the invalidate. A lookup
accepted before that may be answered with the old line. The same holds for
INSTANCE and the instance cache.

Because the pending bits are not held, an invalidate written during a long
stall is kept until the first unstalled cycle. An invalidate carried as a
one-cycle pulse, or in a register that the stall holds, could be dropped while
the cache is held, and a lookup after the acknowledgement could then hit a
stale line.


Register port
-------------

The register port runs on ``reg_clk`` (4.0 ns, asynchronous to ``clk``) with
its own reset ``reg_rst_n``. The registers themselves live in the core domain
and are reset by the core reset. The host runs a four-phase level handshake:

1. Drive ``reg_addr``, ``reg_write`` and ``reg_wdata``, and raise ``reg_req``.
2. Wait for ``reg_ack`` high, then take ``reg_rdata``.
3. Drop ``reg_req`` and wait for ``reg_ack`` low.

The request and acknowledge levels cross between the clocks through two-flop
synchronizers. Address, write data and read data are held stable while the
handshake is open, so their paths are a qualified crossing with a
``set_max_delay`` of 0.680 ns. The core reset is synchronized into ``reg_clk``
and holds ``reg_ack`` low while the core is in reset.

Note that an access cut by a core reset can be performed again after the reset,
and that repeated access can raise a short acknowledge after the host has
already moved on. To keep it from being taken for the next access, the register
side starts a new access only after its request level has been low for a
reg_clk cycle and the core's acknowledge is seen low. The host does not need to
do anything for this.

Register map
~~~~~~~~~~~~

Registers are 32 bits at byte addresses. ``reg_addr`` bits 1:0 are ignored.

=====  ==============  ========  ==========  ====================================================
addr   name            access    reset       meaning
=====  ==============  ========  ==========  ====================================================
0x00   ID              RO        0x544C0002  block identifier and version (version 2)
0x04   CONTROL         WO        none        bit 0 invalidates the node cache, bit 1 the instance
                                             cache, reads 0
0x08   NODE_BASE_LO    RW        0           node base bits 31:0 (bits 5:0 read as written,
                                             ignored)
0x0C   NODE_BASE_HI    RW        0           node base bits 41:32 in bits 9:0
0x10   INST_BASE_LO    RW        0           instance base bits 31:0
0x14   INST_BASE_HI    RW        0           instance base bits 41:32 in bits 9:0
0x18   STACK_BASE_LO   RW        0           stack base bits 31:0
0x1C   STACK_BASE_HI   RW        0           stack base bits 41:32 in bits 9:0
0x20   STATUS          RO, W1C   0           bit 0 stack overflow seen, bit 1 protocol error seen,
                                             both sticky, write 1 clears
0x24   RAYS_IN         RO        0           rays accepted
0x28   RAYS_OUT        RO        0           object-space records sent
0x2C   NODE_HITS       RO        0           node lookups that hit
0x30   NODE_MISSES     RO        0           node lookups that missed (parked)
0x34   INST_HITS       RO        0           instance lookups that hit
0x38   INST_MISSES     RO        0           instance lookups that missed (parked)
0x3C   SPILLS          RO        0           spill requests
0x40   REFILLS         RO        0           refill requests
0x44   STALL_CYCLES    RO        0           core cycles with the stall high, not in reset
0x48   ERRORS          RO        0           ERROR responses and counted violations
0x4C   CONFIG          RO        ``SLICES``  bits 3:0 the number of FMA slices, bits 31:4 read 0
0x50   ERROR_INFO      RO        0           bits 2:0 the error kinds, bits 13:8 the ray of the
                                             lowest kind, bit 31 valid (STATUS bit 1)
=====  ==============  ========  ==========  ====================================================

Bits 31:10 of the HI registers read 0 and ignore writes. Other addresses read 0
and ignore writes. Counters are 32 bits, wrap, and are reset by the core reset.
STATUS bit 1 is set whenever ERRORS counts. If a STATUS bit is set and cleared
in the same cycle, it stays set. Every register write is idempotent, so an
access cut by a core reset may take effect once or twice with the same result.

Release 1.2 adds ERROR_INFO and reads version 2 in ID. The register's load rule
is given in "Trapani-TLAS interface", section Error information. The three
error events (a command's ERROR, a ray record for an active or retiring ID, a
second unanswered node lookup) are registered as flags in every cycle, masked
with the stall, and ERRORS counts from the flags. Each is counted in the first
unstalled cycle after the request that causes it is accepted. The ray table
sends the ray of the command or of the record with each of its two events, and
the node cache the ray in its stage 1 with its event. Beside the flags, three
6-bit registers take each kind's ray in every cycle, straight from the units'
registers, so their paths are shorter than those of the flags. Their values are
used only with a flag set.

ERROR_INFO itself is 9 bits, the three kinds and the ray, behind a clock gate
of its own whose enable is the load, a write of 1 to STATUS bit 1, or reset.
It loads the flags and the ray of the lowest flag set when a flag is set and
STATUS bit 1 is either clear or written with 1 in that cycle. Otherwise a gated edge gives it 0, as
for a clear without an error and for reset. The valid bit has no flop of its
own. Bit 31 reads STATUS bit 1, so the two are equal in every cycle.


Pass-through
------------

``tex_out_data`` in clk cycle t equals ``tex_in_data`` in cycle t - 2. The two
stages are never stalled and never reset. The first stage sits in the cell rows
along the north edge and the second along the south edge, both in the
pass-through corridor. In shift mode the stage flops are part of the scan
chains like every other flop.


Wrappers
--------

``tlas_sram_256x128``, ``tlas_sram_256x32`` and ``tlas_sram_64x256`` have the
ports ``clk``, ``reset``, ``stall``, ``enable``, ``write``, ``address``,
``write_data`` and ``read_data``. Each contains a ``tlas_clock_gate`` with
enable ``(enable & !stall) | reset`` and the macro (``fakeram_256x128``,
``fakeram7_256x32``, ``fakeram7_64x256``) with ``ce_in`` = ``enable`` and
``we_in`` = ``write``. Read data appears one cycle after the access at the
macro output and is not registered again.

The macro sees a clock edge only in a cycle with a read or a write, and in
reset. Its Liberty clock-pin power does not depend on ``ce_in``, so an edge
without an access would cost as much as a read (3.809 mW per macro at a
full-rate clock). Because idle and stalled cycles give no edge, ``read_data``
keeps the last read until the next access. The locked macro models make it
unknown after an edge with ``ce_in`` low, and no user of ``read_data`` reads it
after such a cycle, so holding it changes no result. The node cache registers
the data macros' enable per way in stage 1, to keep the stage-2 decode off the
gate's enable pin.

``make gate-activity`` counts the rising edges of every gated clock in the
testbench's workload run (9,891 cycles at 3 slices). The table gives its
counts for the macros on the RTL of release 1.0.1 (before) and on this RTL
(after), and the estimated Liberty power of each macro as (edges / cycles) x
3.809 mW + 0.129 mW of leakage:

======================================  ============  ===========  ============  ===========
macro                                   edges before  mW before    edges after   mW after
======================================  ============  ===========  ============  ===========
node data, way 0 (4 macros, each)       9,515         3.793        1,940         0.876
node data, way 1 (4 macros, each)       9,515         3.793        1,876         0.851
node tag, way 0                         9,515         3.793        1,940         0.876
node tag, way 1                         9,515         3.793        1,876         0.851
instance data (4 macros, each)          9,515         3.793        978           0.506
instance tag                            9,515         3.793        978           0.506
world-ray save                          9,515         3.793        1,880         0.853
short stacks                            9,515         3.793        2,332         1.027
all 17 macros                                         64.48                      13.05
======================================  ============  ===========  ============  ===========

Before the change every unstalled cycle gave an edge (9,515 of the 9,891).

The sign-off's power check gives each macro's Liberty power at the workload's
activity on the routed layouts, in its per-instance table (mW a macro, before
the specification's full-rate figure that ``power.macro_mw`` adds):

======================================  =================  ==================
macro                                   sign-off 9,        the sign-off's
                                        run 17             power check,
                                                           run 41
======================================  =================  ==================
node data, way 0 (4 macros, each)       3.975              0.932
node data, way 1 (4 macros, each)       3.958              0.882
node tags (2 macros, each)              3.942              0.896
instance data (4 macros, each)          3.976              0.542
instance tag                            3.942              0.524
world-ray save                          4.027              0.922
short stacks                            4.175              1.271
all 17 macros                           67.66              13.93
======================================  =================  ==================

``tlas_clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gated_clk``)
instantiates the kit's ``ICGx1_ASAP7_75t_R`` (pins ``GCLK``, ``ENA``, ``SE``,
``CLK``) or a stronger ICG of the kit. ``test_enable`` is tied to 0 in RTL,
and the flow connects ``scan_en`` to every ICG's ``SE`` pin.

``tlas_sync`` (``clk``, ``reset``, ``d``, ``q``) is a two-flop synchronizer.
``tlas_reset_sync`` (``clk``, ``async_reset_n``, ``test_mode``,
``reset_n_sync``) asserts asynchronously, releases through two flops, and is
bypassed by the reset pin when ``test_mode`` is 1.


Protocol rules
--------------

These rules bind the traversal unit, the two partners and the block's own
stack. The block counts the violations it can see in ERRORS and shows their
kind and ray in ERROR_INFO.

* A ray is sent once per ray ID between RETIREs.
* At most one node lookup of a ray is unanswered.
* Every request gets exactly one response. Responses of one ray on one channel
  come in request order (node channel: one at a time per ray). Responses of
  different rays may pass each other.
* The traversal unit sends RETIRE only after every response of the ray on the
  node and stack channels, and reuses the ID only from the cycle of the
  RETIRED response on.
* The traversal unit sends RETIRE only once the BLAS stage has finished every
  record of the ray and cleared its closest hit for that ID. Without this rule
  a reused ray ID could inherit the previous ray's closest hit in the BLAS
  stage. The block cannot see this condition, so it binds the traversal unit
  and BLAS between themselves.
* The block issues a refill of a ray only when no spill of that ray is
  unacknowledged, and a ray spills at most 8 blocks.
* The node response channel has no ready, and the traversal unit always
  accepts.


Links
-----

``blas_link_up``, ``l1_link_up`` and ``trv_link_up`` are registered outputs
that are low while the core is in reset, including the cycles of the reset
synchronizer's release.

While ``blas_link_up`` or ``l1_link_up`` is low, that partner sends nothing (no
credit, no record, no response) and discards its responses to requests made
before the link fell. When the link rises, the partner returns its full credit
count (8 for BLAS, 4 for L1). Before L1 returns any credit on a new link, it
performs or drops every write that it accepted before ``l1_link_up`` fell.
Otherwise a spill from before a core reset could land after a new ray's spill
to the same address and overwrite it (case L1-2).

The L1 partner sees ``l1_link_up`` low during every core reset. The minimum
length of ``rst_n`` guarantees it, because the link falls at the first or
second clk edge of the reset and stays low for at least 7 clk cycles plus the
release. A partner that missed the fall would keep its old writes and credits
across the reset.

When ``trv_link_up`` falls, the traversal unit drops every outstanding request
and every ray ID. After it rises, it sends its rays again. The traversal unit
sends nothing while ``trv_link_up`` is low. Without this link the traversal
unit would wait for ever after a core-only reset for responses that the reset
discarded.


Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register-port domain.
Each is asserted asynchronously and released through a two-flop reset
synchronizer in its own clock. Every other register takes a synchronous reset
from the synchronized reset. Only control state is reset. Data paths and macro
contents are not. Both clocks must run while either reset is asserted. With
``test_mode`` = 1 the reset synchronizers are bypassed by the reset pins.

==========================  =============================================================
reset                       effect
==========================  =============================================================
``rst_n`` alone             clears the in-flight table, the stacks' state and their L1
                            operations in flight, both caches' valid bits, the miss
                            queues, the L1 tags and response buffer, the credit counters
                            (to 0), the counters and the core-side registers (bases and
                            ERROR_INFO to 0).
                            All three links fall and ``reg_ack`` is held low. The
                            pass-through bus is not reset.
``reg_rst_n`` alone         aborts the register access in progress. Core state is
                            unchanged.
both                        both effects. Each reset must meet its own minimum length.
==========================  =============================================================

The synchronized core reset reaches the port outputs only through registers,
so every valid, ready and link output changes at a rising clk edge, and falls
at the first edge with ``rst_n`` low. In the cycle in which ``rst_n`` falls a
ready or valid can still be high. The partner's transfer at that edge meets
the falling link, which the link rules cover. ``reg_ack`` alone follows the
assertion at once, through the register side's synchronizer.

After a reset of the register port alone, each side waits for the other's
handshake level to be idle before it starts again.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 8 clk cycles (5.44 ns), and ``reg_rst_n``
for at least 4 reg_clk cycles (16.0 ns). The figures follow from the
synchronizer depths of both clocks.

For ``rst_n``:

* The assertion reaches the synchronous reset inputs asynchronously, so the
  first clk edge after it may reset only part of the logic, and it may miss a
  clock gate whose latch had already closed. The second edge resets every
  control register with every enable forced on. The core's request
  synchronizer and acknowledge level of the register crossing are cleared at
  the same edge. This needs 2 clk cycles.
* The register side takes the core reset through its own reset synchronizer in
  reg_clk. It asserts asynchronously and holds ``reg_ack`` low from the
  assertion on, so it sets no minimum. It releases 2 reg_clk edges after
  ``rst_n`` rises, after the core has left reset.
* The links are registered and fall at the first or second edge, so a partner
  sees them low for at least the reset length less one cycle, plus the release.
* A register side that sampled the core reset as a level, through a two-flop
  synchronizer, would need the level to last one reg_clk period plus the
  flop's sampling window, about 4.0 + 0.1 ns, that is 4.1 / 0.680 = 6.03, so 7
  clk cycles.
* 8 clk cycles (5.44 ns) cover both cases. They leave 6 cycles over the core's
  own need, and 1.34 ns (a third of a reg_clk period) over the level case, so
  the limit does not depend on how the crossing takes in the reset.

For ``reg_rst_n``:

* As for the core, the second reg_clk edge after the assertion resets the
  whole register side, so the request level toward the core is low after at
  most 2 reg_clk cycles.
* The core then sees the low request through its two-flop synchronizer within
  3 clk edges and drops its acknowledge level on the next, 4 x 0.680 = 2.72 ns
  in all, inside one more reg_clk cycle. The core's acknowledge is then low
  before the register side leaves reset, so the register side's acknowledge
  synchronizer, held at idle in reset, never shows an idle that is false. This
  needs 3 reg_clk cycles.
* 4 reg_clk cycles leave one reg_clk cycle of margin, which covers one extra
  edge of metastability resolution in each synchronizer.

Together, the two resets may be asserted and released in any order. Each must
meet its own minimum. The register side accepts its first access only when it
is out of reset, sees the core out of reset, and sees the core's acknowledge
idle.

First cycle after reset
~~~~~~~~~~~~~~~~~~~~~~~

Let cycle r be the first clk cycle in which the synchronized core reset is low.
It begins at the second clk edge after ``rst_n`` rises (the third if the first
edge resolves late). With ``test_mode`` = 1 it begins at the first edge.

* In cycle r the stall flops still hold their reset value 0, and the readies
  may already be high. No transfer happens, because the traversal unit sends
  nothing while ``trv_link_up`` is low and nothing inside the block is pending.
* The three links rise in cycle r + 1. The partners may return credits from
  that cycle on.
* Both credit inputs are registered at the pins, so a credit pulse in cycle c
  is counted at the end of cycle c + 1 and can lower the stall from c + 2.
* From cycle r + 1 the stall is high until both credit counters are nonzero.
  It falls in the second cycle after the later partner's first credit pulse,
  at the earliest in cycle r + 3. That is the first cycle in which any port can
  transfer. STALL_CYCLES counts the cycles from r + 1 until then.
* ``reg_ack`` stays low until the register side sees the core reset released,
  2 reg_clk edges after ``rst_n`` rises (3 if the first resolves late). An
  access open across the core reset is then performed and acknowledged.

After a reset of the register port alone, the register side leaves reset at
the second reg_clk edge after ``reg_rst_n`` rises (the third if the first
resolves late). ``reg_req`` is sampled from the next edge on, and ``reg_ack``
rises within 8 reg_clk cycles of the first edge that samples ``reg_req`` high
while the core is out of reset.


Protocol verification
---------------------

Two protocol models in ``model/murphi/`` check the ordering rules of this
specification by explicit-state model checking. The L1 model holds both sides
of the L1 port (credits, tags, response buffer lines, the two caches and one
ray's stack against the partner's request slots and memory), and every message
is a rule. The node pipeline model steps the node cache one clock edge at a
time, and a stalled cycle is the gap between two edges, in which the fill
response and the invalidate write can still arrive. Each model is cut to the
smallest size at which requests still collide.

.. list-table::
   :header-rows: 1
   :widths: 14 36 34 16

   * - model
     - size
     - checks
     - result
   * - L1 port
     - 2 tags, 2 credits, one node line (two lookups, one invalidate), one
       instance line, one ray ID with one spill block and two ray records, one
       core reset at any point, no stall
     - each response reaches the client that waits for it, credits add up on
       a live link, a refill returns the ray's own last spill (also after
       RETIRE, ID reuse and a core reset), no line older than the last
       invalidate, all work drains
     - 2,299,066 states in 58 s
   * - node pipeline
     - one set of 2 ways, 3 lines, 2 rays, a miss queue of 2, 2 fills, no
       instance cache, no L1 credits
     - each response carries its line, none older than memory at the
       invalidate's acknowledgement, no line valid in both ways, every lookup
       answered
     - 1,247,012 states in 33 s

The times are on two threads. The models leave out the following, which only
the bench covers:

* L1 model: the stall (the message order does not depend on it), the stack's
  limit of 2 L1 operations in flight, a second spill block and a second core
  reset,
* node pipeline: more than one set (sets do not interact), the instance cache
  (the same rules with one way), the L1 credits (a fill request leaves at the
  next edge) and the order of parked lookups of different rays, which is free.

The L1 model takes every core reset to be long enough for the partner to see
the link low, which the minimum reset length guarantees.

You run both models with ``make model``. It needs the model checker (Debian
package ``rumur``) and a C compiler, and it fails if a model finds an error,
does not build or runs longer than five minutes. The target is not part of CI.

Each case below is a sequence that a model found while one rule of this
specification was left out. Each is also a bench case that drives the same
sequence at the ports. The steps of each case are listed with the models.

=====  ===========================================================  ==========
case   what fails without its rule                                  bench run
=====  ===========================================================  ==========
L1-1   RETIRED comes before the ray's spill is acknowledged, the    stack
       ID is reused and spills the same block, and the old write
       lands last
L1-2   L1 returns credits on the new link while it still holds a    reset_core
       write from before the core reset, which lands after the new
       ray's spill
L1-3   a fill waiting in the response buffer installs after an      caches
       invalidate
L1-4   a refill leaves before its block's spill is acknowledged     stack
       and reads memory that was never written
L1-5   a ray record for an active ID restarts the stack while a     stack
       spill is at L1, and the old and new writes of one block
       race
NP-1   the invalidate clears the valid bits, but an outstanding     caches
       fill installs after it
NP-2   a lookup accepted after the acknowledgement joins a fill     caches
       marked no-install
NP-3   the pending bit is lost in a stalled cycle                   caches
NP-4   an install sets its valid bit in the edge that applies the   caches
       invalidate
NP-5   a fill freed in the slot of its last answer is reused, and   caches
       its new line answers a lookup accepted just before the
       install
=====  ===========================================================  ==========


Clocks and modes
----------------

===============  ===========  ======================================  ===========================
clock            port         func                                    shift
===============  ===========  ======================================  ===========================
core             ``clk``      0.680 ns                                5.0 ns
register port    ``reg_clk``  4.0 ns, asynchronous to ``clk``         5.0 ns, same edge as ``clk``
===============  ===========  ======================================  ===========================

The modes are ``func`` and ``shift`` (``scan_en`` = 1, ``test_mode`` = 1).
Capture is not a mode of this block. Uncertainty is 20 ps for setup and 8 ps
for hold in both modes, with 5% OCV at both corners (SS and FF). The crossing
paths of the register port are constrained with ``set_max_delay`` 0.680 ns in
func mode.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the south edge. Its tree starts at a
``BUFx24_ASAP7_75t_R`` beside the pin, which drives a second one at the die
centre, and branches from there through ``BUFx12``, ``BUFx8`` and ``BUFx4``
levels to the leaf buffers. A gated flop or a macro has its clock gate between
two of those levels, and every branch is balanced to the same insertion.
``reg_clk`` has a small tree of its own in the south-east corner. You can
print the figures below for any saved layout with ``make clock-tree``, and
the power split with ``CLOCK_POWER`` set to the sign-off's per-instance power
table of that same layout.

The figures are those of run 17's routed layout at SS on extracted wires, the
latest arrival with the 5% derate. Cells on the way count the clock gate, and
every gated flop and macro has exactly one.

=========================  ======  ===========  =========================
sinks                      count   cells on     insertion at SS (ps),
                                   the way      min / mean / max
=========================  ======  ===========  =========================
flops behind clock gates   8,750   8 or 9       448.0 / 467.8 / 482.7
ungated flops              14,096  8 or 9       452.1 / 469.1 / 483.0
macros                     17      8 to 10      460.0 / 469.6 / 484.1
``reg_clk`` flops          80      5 or 6       225.8 / 233.6 / 240.8
=========================  ======  ===========  =========================

=============  =====  =========  ==========
cell           clk    reg_clk    area (um2)
=============  =====  =========  ==========
``BUFx24``     53     2          24.1
``BUFx12``     905    7          212.8
``BUFx8``      568    10         101.1
``BUFx4``      173               17.7
clock gates    411    6          124.3
=============  =====  =========  ==========

The routed clock wire is 46,128 um for ``clk`` and 413 um for ``reg_clk``. In
sign-off 9, on run 17's layout and the workload, the tree's buffers draw
19.16 mW and its clock gates 0.56 mW, 8.7% of the block's 227.87 mW. The
clock pins of the ungated flops draw about 23.7 mW more, which the sign-off
counts with the flops. That figure is an estimate, taken as the internal power
of the quietest tenth of those flops, whose data holds, times their count.

The levels set the insertion, and the distance does not. Sinks within 50 um of
the clock pin average 469.1 ps and those 300 to 350 um away 466.1 ps. On the
latest path the ten cells take 428.0 ps and the wires 56.2 ps, about 43 ps a
cell at SS. The tree builder aims the leaves at the libraries' 33 ps slew, the
tree it builds that way has about 39 ps of skew of its own, and the 30 ps
bound of the flow adds about two levels to balance it. The macros arrive with
the flops, so a branch of their own would not shorten the tree. Shallower
trees (runs 24 to 27) came 19 to 83 ps earlier on the routed layout, and
those of runs 25 and 27 drew 2.8 to 3.0 mW less in the clock group. The hold repair at global route
added 1,000 to 1,680 more buffers to each of them than to run 17, and three
of the four missed setup on ``l1_req_valid``, so release 1.0.1 kept the bound
and the libraries' slew aim.

Release 1.1 bounds the skew at 45 ps and aims the leaves at a 45 ps slew at SS
(``flow/cts.tcl``). With the delay-cell hold repair and the scan order by clock
gate, the shallower tree no longer costs hold buffers: on the release 1.1
netlist it took the clock tree stage's latency from 376.8 to 465.4 ps down to
335.9 to 440.0 ps, with 260 fewer hold buffers after the tree, and the ECO
ended 5.4 ps better in setup (runs 37 and 39). The figures of run 41, the
release 1.1 layout, by the same script:

=========================  ======  ===========  =========================
sinks                      count   cells on     insertion at SS (ps),
                                   the way      min / mean / max
=========================  ======  ===========  =========================
flops behind clock gates   18,704  7 to 9       391.2 / 423.4 / 452.6
ungated flops              3,412   6 or 7       397.4 / 417.9 / 442.7
macros                     17      7 or 8       389.0 / 398.7 / 418.5
``reg_clk`` flops          80      2 or 3       108.5 / 118.2 / 130.3
=========================  ======  ===========  =========================

The tree has 1,565 buffers on ``clk`` (22 ``BUFx24``, 206 ``BUFx12``, 621
``BUFx8`` and 716 ``BUFx4``, 239.4 um2) and 651 clock gates, and 58,456 um of
routed clock wire. On the latest path the eight cells take 390.7 ps and the
wires 61.9 ps.


Ports
-----

Port budgets count from the mean clock arrival at the port registers. Every
input is driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 8 56 12 8

   * - interface
     - edge
     - ports
     - budget
     - pins
   * - ray in
     - west
     - ``trv_ray_valid``, ``trv_ray_ready``, ``trv_ray_data[271:0]``
     - 270 ps
     - 274
   * - node lookup
     - west
     - ``trv_node_req_valid``, ``trv_node_req_ready``, ``trv_node_req_ray[5:0]``, ``trv_node_req_index[31:0]``
     - 270 ps
     - 40
   * - node response
     - west
     - ``trv_node_rsp_valid``, ``trv_node_rsp_ray[5:0]``, ``trv_node_rsp_data[511:0]``
     - 270 ps
     - 519
   * - stack request
     - west
     - ``trv_stack_req_valid``, ``trv_stack_req_ready``, ``trv_stack_req_pop``, ``trv_stack_req_ray[5:0]``, ``trv_stack_req_pointer[31:0]``
     - 270 ps
     - 41
   * - stack response
     - west
     - ``trv_stack_rsp_valid``, ``trv_stack_rsp_ray[5:0]``, ``trv_stack_rsp_status[1:0]``, ``trv_stack_rsp_pointer[31:0]``
     - 270 ps
     - 41
   * - ray command
     - west
     - ``trv_cmd_valid``, ``trv_cmd_ready``, ``trv_cmd_retire``, ``trv_cmd_ray[5:0]``, ``trv_cmd_instance[31:0]``
     - 270 ps
     - 41
   * - command response
     - west
     - ``trv_cmd_rsp_valid``, ``trv_cmd_rsp_ray[5:0]``, ``trv_cmd_rsp_status[1:0]``
     - 270 ps
     - 9
   * - traversal link
     - west
     - ``trv_link_up``
     - 270 ps
     - 1
   * - object-space rays
     - east
     - ``blas_ray_valid``, ``blas_ray_data[359:0]``, ``blas_ray_credit``, ``blas_link_up``
     - 270 ps
     - 363
   * - L1 requests
     - north
     - ``l1_req_valid``, ``l1_req_write``, ``l1_req_tag[1:0]``, ``l1_req_addr[41:0]``, ``l1_req_byte_enable[63:0]``, ``l1_req_data[511:0]``, ``l1_req_credit``, ``l1_link_up``
     - 370 ps
     - 624
   * - L1 responses
     - north
     - ``l1_rsp_valid``, ``l1_rsp_tag[1:0]``, ``l1_rsp_data[511:0]``
     - 370 ps
     - 515
   * - pass-through in
     - north
     - ``tex_in_data[527:0]``
     - 310 ps
     - 528
   * - pass-through out
     - south
     - ``tex_out_data[527:0]``
     - 310 ps
     - 528
   * - register port
     - east
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - 2.0 ns on reg_clk
     - 77
   * - scan
     - east
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - shift mode
     - 18
   * - clock and reset
     - south
     - ``clk``, ``rst_n``
     - none
     - 2

Every port is a scalar or a packed vector. ``scan_out`` is tied low in RTL and
the flow stitches the chains.

The west edge carries 966 pins, the north edge 1,667, the east edge 458 and the
south edge 530, 3,621 in all. On the 188 um west edge that is 5.1 pins per um
against 36.5 tracks per um on M4 and M6 together (14%). The north edge's 1,667
pins over 283 um use 16% of the M5 and M7 tracks. The 528 pass-through pins at
each end fall within the 40 um corridor and use 36% of its M5 and M7 tracks.

Internal time at each boundary, after the external budget and the setup
uncertainty:

==================  ========  ============  ====================
interface           period    budget        left inside
==================  ========  ============  ====================
west, east          680 ps    270 ps        390 ps
north (L1)          680 ps    370 ps        290 ps
pass-through        680 ps    310 ps        350 ps
register port       4.0 ns    2.0 ns        1.98 ns
==================  ========  ============  ====================


Throughput
----------

A ray takes 18 FMA operations (2 vectors x 3 components x 3 columns). One slice
issues one operation per unstalled cycle, so it finishes a ray in 18 cycles,
and N slices started on distinct cycles finish N rays every 18 unstalled
cycles, 18/N cycles per ray. At N = 3 that is one ray every 6 cycles, and over
the range it is 6.0 (N = 3) to 2.0 (N = 9) cycles per ray.

The world-ray save has one port. With k instance hits per ray, each transform
costs one read plus 1/k of the ray's single write, so the port is busy
(1 + 1/k) accesses per 18/N cycles, an occupancy of (1 + 1/k) N / 18.

===  ======  ======  ======
N    k = 1   k = 2   k = 4
===  ======  ======  ======
3    33%     25%     21%
6    67%     50%     42%
8    89%     67%     56%
9    100%    75%     63%
===  ======  ======  ======

One port has room for any k up to N = 8. At N = 9 a ray with one instance hit
fills it exactly, so above 7 slices the save has two banks (see Ray stack),
and a ray write and an INSTANCE read of opposite parity share a cycle. The east
port carries at most one record per 2 cycles, within one per cycle.

The instance cache reserves a result entry for each lookup from its
acceptance through its three stages, and its ready is registered, so an entry
serves one lookup every 5 unstalled cycles at best. Two entries give one
instance hit every 2.5 cycles, which meets 18/N up to N = 7, so the cache has
two up to 7 slices and four above (one every 1.25 cycles).

The short-stack word also has one port. A PUSH reads and writes it (2
cycles) and a POP reads it (1 cycle), so a ray with p pushes, q pops and k
instance hits keeps the port busy (2p + q)/k cycles per transform, which must
stay within 18/N. The workload run has about 1.2 pushes and 0.2 pops per ray,
about 2.5 cycles, more than the 2.0 of N = 9. Above 7 slices the short stacks
have two banks as well, so that the second stage's write and the next
request's read share a cycle when their rays' parities differ.

The command channel and the command response channel each carry (1 + 1/k)
transfers per transform: an INSTANCE and 1/k of the ray's RETIRE, and their
SENT or CULLED and RETIRED responses. With one instance hit per ray that is two
transfers per 18/N cycles on each, and each takes one per cycle at most: 67% of
the cycles at N = 6, 89% at N = 8 and every cycle at N = 9. A ray holds its ID
from its record to its RETIRED, so by Little's law the 64 IDs carry at most 64
rays per mean round trip, and 18/N cycles per ray needs a round trip of at most
64 x 18/N cycles (192 at N = 6, 144 at N = 8, 128 at N = 9). The waits at
channels this full lengthen the round trip, so with one instance hit per ray
the rate falls short of 18/N at N = 8 and 9 by the round trip's excess over
that bound; run 22 gives the figures.


Timing budget per stage
-----------------------

At SS a stage has 680 ps less 20 ps setup uncertainty, about 80 ps of flop
clock-to-output and setup, and about 30 ps of 5% OCV on the launch and capture
clock paths, so about 550 ps remain for logic and wire.

=================================  ========  =================================================
stage                              cycles    budget
=================================  ========  =================================================
macro read (node, instance, save,  1         218 ps at typical, 240 ps with a 10% derate
stack)                                       (estimate), about 310 ps left for the next logic
node tag compare                   1         after the tag read, in its own cycle
node way select to the west edge   1         data read (240 ps, estimate), then the 2:1 select
                                             of 512 bits and the route to the response
                                             register in about 310 ps, which closes at RVT
                                             only because the compare has its own cycle
node hit, accept to response       4         bound 5, one cycle of margin
FMA                                6         L at most 6, built with 6
stall to its loads                 1         three flops at the die centre reach about 500 ICG
                                             enables and the 17 macro clock gates
stall at the L1 port               1         290 ps left inside the 370 ps budget, of which a
                                             die-wide tree would take about 275 ps, leaving
                                             about 15 ps, so the port gates use local copies
pass-through stage to stage        1         north rows to south rows, 188 um on M5 and M7
=================================  ========  =================================================

The macros have typical-only timing views, so they are timed with a 10%
derate, and every figure that rests on them (the read, the hold repair on
their inputs, the macro power) is an estimate. Hold at FF on the macro inputs
needs about one delay cell per input pin, about 2,310 pins (12 x 138,
3 x 42, 2 x 264, estimate).


Test
----

The block has full scan in 8 chains, stitched by placement after the first
global placement and balanced to within 2%. The reg_clk flops sit at the end of
chain 7 behind a lockup latch. The reset synchronizers are bypassed by the
reset pins when ``test_mode`` is 1. ``scan_en`` drives every ICG's test enable.
The scan ports exist in RTL with ``scan_out`` tied low, and the flow connects
them.

Shift timing
~~~~~~~~~~~~

The tester shifts the chains with a 5.0 ns period and drives ``clk`` and
``reg_clk`` with one rising edge. Every time below counts from that edge at the
block's clock pins and not from the clock's arrival at the registers, because
the tester sees only the pins. Inside the block the edge reaches the registers 0.41 to
0.46 ns later at SS and 0.23 to 0.26 ns later at FF (the clock tree of run 17).

==================  ===============================  ====================  ===================================
port                tester                           after the edge        constraint
==================  ===============================  ====================  ===================================
``scan_in[7:0]``    changes the next bit             2.0 to 3.0 ns         input delay 3.0 ns max, 1.5 ns min
``scan_out[7:0]``   strobes the bit                  4.0 to 5.0 ns         output delay 1.5 ns max, 0 min
``scan_en``         holds 1                          whole shift           case analysis
``test_mode``       holds 1                          whole shift           case analysis
``rst_n``           holds deasserted (1)             whole shift           5.0 ns bound, no removal check
``reg_rst_n``       holds deasserted (1)             whole shift           5.0 ns bound, no removal check
functional inputs   drives any value                 whole shift           5.0 ns bound, no hold check
functional outputs  does not strobe                  whole shift           5.0 ns bound, no hold check
==================  ===============================  ====================  ===================================

The constraints count from the mean clock arrival at the registers, as every
port budget of the block does, and not from the pins. The tree delays that
arrival by 0.23 to 0.46 ns, so the minimum input delay of ``scan_in`` and the
maximum output delay of ``scan_out`` are each 0.5 ns wider than the tester
windows below, which keeps every check at least as strict as it would be at the
pins.

The tester changes ``scan_in`` half a period after the edge, at 2.5 ns, and
0.5 ns either way is allowed for its edge placement and the board. A bit that
changes at 3.0 ns must reach the first flop of its chain before the next edge,
which arrives there at 5.0 ns plus the insertion delay, so setup has 2.0 ns
plus the insertion delay, less the path through the port buffer and the flop's
setup time. A bit that changes at 2.0 ns comes 2.0 ns after the edge that
captured the previous bit, so hold has about 2.0 ns less the insertion delay.

The tester strobes ``scan_out`` at the end of the period, at 4.5 ns, with the
same 0.5 ns either way. The bit that the last flop of a chain launches on one
edge must therefore be valid 4.0 ns after it, which is an output delay of
1.0 ns, and must still be there at 5.0 ns, which is the next edge. The next bit
leaves the last flop only after the insertion delay and the flop's clock to
output delay, so the minimum output delay is 0 and the hold check measures
that margin. ``scan_out[7]`` is timed on ``reg_clk``, because chain 7 ends on
the register port's flops behind the lockup latch.

The resets, ``scan_en`` and ``test_mode`` change only while the clocks are
stopped, before the first shift edge, and stay static through the shift. The
reset pins keep a 5.0 ns bound but no removal check. ``scan_en`` and
``test_mode`` are set by case analysis.

The functional ports keep the 5.0 ns bound and no hold check in shift mode.
With ``scan_en`` at 1 every flop loads ``SI``, so a functional input reaches
only ``D`` pins that ``scan_en`` deselects, and nothing it carries enters a
chain. In run 17 every shift-mode path from a functional input ends at such a
``D`` pin, and the two unread address bits (``reg_addr[1:0]``) reach nothing.
A functional output shows only chain flop values while the chains shift, so
the tester must mask every functional output during the shift.


Memories
--------

=================  =====================  =====  ==================  ===========
use                macro                  count  per lookup          power (est)
=================  =====================  =====  ==================  ===========
node data          ``fakeram_256x128``    8      4 per way, both     6 mW each
                                                 ways read
node tags          ``fakeram7_256x32``    2      one per way         2 mW each
instance data      ``fakeram_256x128``    4      one 512-bit record  6 mW each
instance tag       ``fakeram7_256x32``    1      one                 2 mW
world-ray save     ``fakeram7_64x256``    1      by ray ID           5 mW
short stacks       ``fakeram7_64x256``    1      by ray ID           5 mW
=================  =====================  =====  ==================  ===========

The 17 macros draw about 88 mW at full rate (12 x 6 + 3 x 2 + 2 x 5), an
estimate for the IR analysis. Above 7 slices the save and the short stacks take
a second macro each (19 macros, see Ray stack); the block is built at 3 slices.
The kit's models OR each write into the old word, and ``fakeram7_64x256`` ships
no model, so the project keeps its own overwrite models in ``tb/macros/`` with
the kit's module names. They are used in every RTL and netlist simulation. A
write overwrites the word, an edge with ``ce_in`` low makes ``rd_out`` unknown
as the kit's model does, and a read of a word never written gives unknown. The
testbench refills ways that are already occupied so that an OR of two words
would show.


Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.5 times as wide as it is high, sized for 62%
starting utilization counting standard cells and macros over the core.

=====================================  ============  ==========================
item                                   area (um2)    source
=====================================  ============  ==========================
12 x ``fakeram_256x128`` 16.72 x 84    16,853.8      macro LEF
3 x ``fakeram7_256x32`` 8.36 x 42      1,053.4       macro LEF
2 x ``fakeram7_64x256`` 33.25 x 46.8   3,112.2       macro LEF
macros                                 21,019.3
cells with scan                        11,500        estimate until synthesis
clock tree and repair                  500           estimate
total                                  33,019
core at 62%                            53,260
=====================================  ============  ==========================

At 1.5:1 the core is 282.6 x 188.4 um, near 280 x 187 um. The cell figures
are estimates until the first synthesis replaces them with the scan-mapped
netlist's area, and the outline is then resized by the same rule.

The halos (2 um around every macro) cover about 6,350 um2, so the area left for
cells is 53,260 - 21,019 - 6,350 = 25,890 um2 for about 12,000 um2 of cells, a
local cell density near 46%.

Regions
~~~~~~~

The die is partitioned by data flow, as in placement by recursive partitioning
("GGADS - Ein bibliotheksunabhängiges Layoutsynthesesystem für
benutzerdefinierbare Gate-Array-Master-Strukturen", section 3.1.5), and each
wide bus gets the layers of its direction (same document, section 3.4.2). The
region widths follow the macro widths. The macros' pins are on their left edge
(on M4), so R0 faces them west and MY faces them east.

West, about 110 um, the node cache
   The 8 data macros stand in four columns of two, way 0 above way 1 (R0 above
   MX), so the read pins of both ways of one 128-bit slice meet at the row
   boundary, where the way select sits. The columns form two back-to-back
   pairs whose pins face three channels. The two tag macros sit in the middle
   channel, the widest, at the row boundary. The 512-bit response register lies
   along the west edge, and node data from the inner columns crosses the outer
   ones on M6.

Centre, about 90 um
   The L1 port lies in a band along the north edge, where fill data leaves for
   both caches and the stack. Below it the two 64x256 macros stand side by
   side, back to back. Along the south edge the four instance data macros stand
   in two back-to-back pairs with the instance tag macro in their middle
   channel. The in-flight table, the command decode and the stack logic fill
   the channels between them.

East, about 80 um, the transform and the pass-through corridor
   The transform band joins the centre, and the corridor, 40 um wide, lies
   along the east edge behind it. The slices stand one above the other in the
   band, slice 0 to the north, with the broadcast register and the side queue
   among them. The east output register lies along the east edge in the
   corridor's rows, beside the BLAS pins. The register port and scan pins are
   in the south-east corner.

Pass-through corridor
   The bus enters and leaves in the same x range, the corridor along the east
   edge, on M5 and M7. The first stage is placed in the cell rows at the north
   edge and the second at the south edge. Between the stages the corridor's
   rows hold the BLAS port and the east end of the slices, whose wires cross
   the bus on M4 and M6. The macro columns are not used for the bus. Over one
   16.72 um column, M5 and M7 offer 348 + 261 = 609 tracks for 528 bits before
   the macros' M5 supply straps, and the strips above and below stacked macros
   are only a few microns high.

The L1 pins span the north edge from the middle of the node cache to the
centre's east edge, over the L1 port's band, and stop short of the transform
band. The traversal pins take the west edge, the BLAS pins the east edge
above the south-east corner, and the placer orders each group along its edge.

Width budget of the macro rows (channel widths are measured from macro edge to
macro edge and include the 2 um halos):

====================================  ===================================  ==========
row                                   parts                                width (um)
====================================  ===================================  ==========
node data (west)                      4 x 16.72 + 2 x 4 back to back       74.9
                                      + channels 10 (west edge),
                                      15.1 (middle, with the tags),        35.1
                                      10 (east)
                                      total                                110.0
64x256 pair (centre)                  2 x 33.25 + 4 back to back           70.5
                                      + 2 outer channels of 10             20.0
                                      total                                90.5
instance data (centre, south)         4 x 16.72 + 2 x 4                    74.9
                                      + middle channel with the tag        15.1
                                      total                                90.0
====================================  ===================================  ==========

The node cache's middle channel holds the two tag macros (8.36 um plus two
halos, 12.4 um) and leaves 2.7 um beside them, so the way select of the two
inner columns is placed just above and below the tag macros. The instance row
fills the centre's 90 um only because its outer pin channels are shared with
the node cache's east channel and with the corridor. The first floorplan on
the real netlist must confirm both.

Vertically, a node data column is 2 x 84 um plus halos (2 above, 4 between,
2 below), 176 um of the 188.4 um core height, which leaves 12.4 um. The centre
stacks the 64x256 pair (46.8 um) and the instance row (84 um) with their halos,
138.8 um, and leaves about 49.6 um for the L1 band and the channel between
them.

The corridor's 40 um offer 833 M5 tracks (48 nm pitch) and 625 M7 tracks
(64 nm pitch), 1,458 in all, so the 528 bits take 36% of them, about a third.
Each stage of 528 flops (about 192 um2 with scan) fills a band about 5 um high
across the corridor.

Units by data flow
~~~~~~~~~~~~~~~~~~

The macros and pins set the regions, and the placer puts each unit's cells by
their connections. The picture below is run 36 after the ECO, drawn by
``make region-picture PICTURE_OUT=doc/images/tlas_regions_36.png``, whose log
gives the spread of every unit. In the table
x and y are the medians of a unit's cells in um from the south-west corner,
after the ECO.

.. image:: images/tlas_regions_36.png
   :alt: run 36 after the ECO, cells coloured by unit, the corridor along the
         east edge and the slices in the band beside the centre

====================  =============  =============  ==================================================
unit                  run 17 x, y    run 36 x, y    why it is there
====================  =============  =============  ==================================================
node cache            53, 19         53, 17         node lookups and the 512-bit response use the west
                                                    pins, and the data macros fill the west region
miss trackers         117, 53        117, 54        between the node cache and the instance row,
                                                    whose macros they fill
L1 port               118, 190       117, 190       the band under the L1 pins, where fills leave for
                                                    both caches and the stack
ray table             243, 82        212, 165       between the save macro, the L1 band and the
                                                    transform band, north of the centre's macros
ray stack             263, 93        178, 163       beside its two macros and the L1 band
instance cache        203, 58        209, 56        east of and above the instance row, toward the
                                                    issue slots
transform             240, 113       238, 109       among the slices, which its broadcast register
                                                    feeds
slices 0, 1, 2        188 to 263,    253 to 263,    one above the other in the band, feeding the east
                      157 to 174     80 to 157      output register
BLAS port             296, 141       296, 127       along the east edge at its pins
register port         282, 42        273, 44        at its pins in the south-east corner
pass-through          238, 15        279, 15        the stage regions at the corridor's ends
====================  =============  =============  ==================================================

In run 17 the corridor lay between the centre and a transform band 41.5 um
wide. The ray table and the ray stack's per-ray tables filled the corridor and
the band's south half, the slices went north of the centre's macros, and the
instance result and the world ray crossed the corridor to reach them. With the
corridor along the east edge, the slices sit beside the centre and the BLAS
pins, and the ray table and stack logic move north of their macros. The L1
pins no longer reach over the transform band. A trial with the new corridor
and the old L1 span placed 21,900 um more wire than run 36 and ended with
2,462 more hold buffers (run 36). The figures on the run 17 netlist:

==========================================  ============  ============
figure                                      run 17        run 36
==========================================  ============  ============
placed wire after legalization (um)         1,016,285     996,681
setup WNS after placement (ps)              -132.7        +21.2
setup WNS after the clock tree (ps)         -76.9         +7.2
hold buffers after the clock tree           10,511        9,520
clock insertion after the tree (ps)         408.8-499.4   348.5-443.9
global-route overflow (tracks)              43            28
routed wire (um)                            1,135,772     1,120,172
vias                                        1,194,760     1,152,414
setup, stall and hold after the ECO (ps)    +2.9, +12.8,  +16.4, +46.7,
                                            +11.2         +11.0
cells and cell area after the ECO (um2)     114,169,      113,145,
                                            17,179.8      17,090.6
sign-off setup at SS and hold at FF (ps)    +11.0, +7.5   +24.1, +6.7
sign-off power at the workload (mW)         227.87        225.74
sign-off static drop VDD, VSS (%)           2.73, 2.74    2.73, 2.74
==========================================  ============  ============

The sign-off figures of run 17 are those of sign-off 9, and those of run 36
come from a sign-off run of the slack, electrical, power and IR checks alone.
The clock tree gives 1.7 mW of the 2.1 mW saved.

The script places the macros by the same rules on any outline, so a smaller
outline narrows only the transform band, by the width that the core loses.
With the run 17 cells on dies 2.9% and 5.8% smaller (starting utilization 64%
and 66%) the band is 37.1 and 32.6 um. On both dies this floorplan routed
with less wire (0.5% and 1.2%) and ended with less cell area (185 and 290
um2) than the old one, but setup after the ECO met on one die and missed on
the other for each of them, by up to 32.3 ps, each time on the paths from the
core reset synchronizer to the port valids. Run the 1.1 netlist through the
flow before you take its outline (run 36).

Macro rules
~~~~~~~~~~~

Every macro faces its pins to a channel at least 10 um wide, is placed only in
R0, MX, MY or R180, and has a 2 um halo.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails along every row, M7 straps over the cell area and
a mesh of M8 and M9 straps over the whole die. Signals route on M2 to M7, and
M8 and M9 carry only the grid. The parent feeds the block on M9, and the
sign-off's ir check places its sources along every M9 strap. Over each macro,
M5 straps cross the macro's M4 supply pins and reach the M8 straps through via
stacks of two cuts a level. Each strap has its partner of the other net beside
it, at the spacing given.

=====  ==========  ========  ========  ==========  ===============================
layer  direction   width um  pitch um  spacing um  use
=====  ==========  ========  ========  ==========  ===============================
M1     horizontal  0.018     row       none        rails
M2     horizontal  0.018     row       none        rails
M5     vertical    0.12      4.32      0.072       over macros only
M7     vertical    0.544     5.4       2.156       over cells, signals between
M8     horizontal  1.4       5.0       1.1         grid only
M9     vertical    1.6       10.0      3.4         grid only, the block's pins
=====  ==========  ========  ========  ==========  ===============================

The macro grid keeps a halo of 0.5 um, against the 2 um placement halo, so that
the core's M7 straps run up to the macro edges and the rails beside a macro
reach a strap within one pitch.

The static drop must stay at or below 2.0% of the 0.7 V supply (14 mV) on each
rail. The ir check takes the power check's total on the workload, macros
included. Each macro carries its Liberty power at the workload's activity plus
the full-rate figure of the sign-off's power settings (6.0 mW for a 256x128
macro, 5.0 mW for a 64x256 and 2.0 mW for a 256x32), and the solver spreads
that current over the macro's own M4 supply pins. In sign-off 9 the macros drew
155.7 mW of 227.9 mW.

Where the drop peaks
^^^^^^^^^^^^^^^^^^^^

All three columns are the ir check on the netlist of release 1.0.1, with the
grid of that release (sign-off 9), with M8 at 5 um (run 29) and with the grid
above (run 32). Drops are the worst pin of each group in mV.

=================================  ===========  ===========  ===========
group                              sign-off 9   run 29       run 32
=================================  ===========  ===========  ===========
power (mW)                         227.9        226.4        225.3
VDD worst                          19.10        9.85         9.88
VSS worst                          19.17        11.06        9.78
VDD worst (% of 0.7 V)             2.73         1.41         1.41
VSS worst (% of 0.7 V)             2.74         1.58         1.40
256x32 tag macros                  15.7 - 19.2  9.7 - 9.9    9.2 - 9.9
64x256 macros                      9.2 - 11.1   5.9 - 6.2    5.8 - 5.9
256x128 data macros                8.3 - 11.4   4.6 - 6.0    4.6 - 4.9
standard cells, VDD                7.65         6.99         6.77
standard cells, VSS                11.81        11.06        6.01
=================================  ===========  ===========  ===========

With M8 at 10 um both rails peaked on the three 256x32 tag macros. A tag macro
is 8.36 um wide, so it has two M5 straps a net, and its 8.5 mA rose through
eight stacks, 1.1 mA each. A stack of two cuts on V5, V6 and V7 has about
14 ohm at the sign-off's 11.8 and 8.2 ohm a cut, so most of the drop lay in
these stacks. Halving the M8 pitch doubles the stacks on every macro, and the
tag macros fell to 9.9 mV. The peak then lay among the pass-through's output
buffers east of the instance tag macro (VSS, 11.1 mV at x 218 um, y 13 um).
The core's M7 straps had stopped at the 2 um halo of the macro grid, and the
rails there ran about 6 um to their first VSS strap. With the 0.5 um halo the
worst standard cell reads 6.8 mV, and the tag macros lead again at 1.41%.

The power work for release 1.1 lowers the macros' Liberty power, while the
full-rate figures stay. A macro's drop is in proportion to its current, so the
tag macros' 1.41% falls with their power.

.. image:: images/tlas_ir_drop.png

The map of run 32 (VDD above, VSS below) shows the worst pin drop in each
square micron, each macro filled with its own pin's drop and outlined. The
scale runs from blue at no drop to red at 14 mV, and white is above 14 mV.
``doc/images/tlas_ir_drop_1_0_1.png`` is the same map of sign-off 9. Both are
drawn by ``make ir-map``, which you point at a sign-off run's ir folder
(``IR_DIR``) and the layout's DEF (``IR_DEF``). It also prints the worst pin of
each rail, of the standard cells and of each macro type, and the current that
each via level carries at the worst pin, and it fails when its worst pin
differs from the check's own log.

Routing left on M7
^^^^^^^^^^^^^^^^^^

The M7 straps are as in release 1.0.1 and take about a quarter of the M7
tracks. The route stage logs the global router's use by layer. In run 35,
which repeats run 32's route stage and writes the same routed DEF, the router
counts 1,225,068 M7 track units after the grid and fills 20.3% of them with no
overflow. The same global route on run 17's database counts 1,242,567, so the
new grid takes 1.4% of M7. The other layers are 23 to 35% used, and the first
pass leaves 34 congested gcell edges, on M2 (8), M3 (5) and M6 (21). Over
10 um squares of run 32's routed layout (``make layer-use``), M7 carries 12.1%
of the signal wire and uses 13.6% of its tracks on average, up to 64% in the
node cache's east channel. Denser M7 straps would cost tracks there, and the
drop no longer lies in M7, so M7 keeps its straps.

Run 32's layout passes the sign-off's grid and routing checks, and its slack
check with +3.4 ps of setup at SS and +10.5 ps of hold at FF. Its stall group
has +1.9 ps of setup with the sign-off's parasitics.

Size
----

The block was estimated at 9,000 cells per FMA slice. The first synthesis, at
``SLICES`` = 6, measured about 6,000:

=============================  ==============  ==========================================
part                           estimate        first synthesis
=============================  ==============  ==========================================
``tlas_fma_slice``             9,000 cells     5,972 cells, 1,523 registers, 856.5 um2
                                               at SS
``tlas_transform``, 6 slices   54,000 cells    40,721 cells
caches, stack and the rest     26,000 cells    about 60,600 cells (the block less the
                                               transform)
``tlas``                       80,000 cells    101,302 cells, 26,173 flops, 15,395 um2
                                               of standard cells
=============================  ==============  ==========================================

A slice thus costs about two thirds of the estimate, and the rest of the block
more than twice as many cells. The estimate of about 26,000 + 9,000 N cells at
N slices no longer holds. The first placement of the same netlist held 116,894
cells, 1.154 times the synthesized count.

``SLICES`` is chosen within 3 to 9 so that the placed block comes nearest
80,000 cells. Taking the slices as 5,972 synthesized cells each and the rest of
the block as the remaining 65,470, and keeping the placement ratio, the block
places about 75,500 + 6,890 N cells. That is about 96,200 cells at N = 3 and
137,600 at N = 9. Even the smallest count lies about 16,000 cells above 80,000,
and every further slice adds about 6,890, so ``SLICES`` is 3. The transform
then finishes one ray every 6 unstalled cycles.

The areas above are those of the synthesized netlist, before the layout flow
swaps its flops for scan flops, so the outline's 11,500 um2 of cells with scan
is replaced by the netlist's own figure once the slice count is set.

Size by unit
~~~~~~~~~~~~

The frozen netlist is that of run 17, the RTL of commit 9ef08d0 at ``SLICES``
= 3 synthesized by the flow of commit a38f371. It holds 84,915 cells: 22,925
flops, 417 clock gates, 17 macros and the logic between them, with 12,949.2 um2
of standard cells at SS before scan. The tables below are generated from it
by ``make unit-sizes``.

Flops, clock gates and macros carry their unit in their instance names. Every
other cell is counted with the unit of the nearest named cell that it feeds,
and a cell that feeds only output ports with the unit of the nearest cell that
feeds it. Logic shared by two units, such as the fanout of the broadcast
register or of the stall flops, therefore counts with one of them. In the
first table, gated is the share of a unit's flops whose clock comes from a
clock gate, enable counts the flops that have an enable but an ungated clock,
and sync reset counts those of them that also have a synchronous reset. The
second table lists every register of 500 bits or more with its shape and the
same counts, and unread gives the bits that synthesis removed because nothing
reads them.

.. include:: unit_sizes.rst

The slices hold 20,976 cells and 5,028 flops, and the rest of the transform
(the broadcast register, the side queue and the output register) 4,021 cells
and 1,797 flops. The rest of the block is thus 59,901 cells and 16,100 flops,
about the 60,600 cells that the first synthesis gave at 6 slices, and 17,897
of the 22,925 flops lie outside the slices. A slice now holds 6,784 to 7,361
cells and 1,676 flops, about four fifths of the 9,000-cell estimate rather
than the two thirds of the first synthesis. The 26,000 cells estimated for the
rest went mostly to the ray table, the two caches and the ray stack, whose
queues and tables are flops with a multiplexer on every bit.

Cells added by the layout
~~~~~~~~~~~~~~~~~~~~~~~~~

The routed block of run 17 holds 114,169 standard cells with 17,179.8 um2,
where its synthesized netlist holds 84,898 with 12,949.2 um2. Taps, fill and
decap are left out of both. The tables below split that difference of 29,271
cells and 4,230.6 um2 by class and by the stage that added each cell. They are
generated by ``make added-cells`` from the netlist and the five stage DEFs of
run 17, with ``ADDED_CELLS_SIGNOFF`` naming the folder of sign-off 9 on the
same final DEF and ``ADDED_CELLS_OUT=doc/added_cells.rst``.

A cell is classified by the name that the layout tool gives it (``clkbuf_``,
``hold``, ``load_slew``, ``rebuffer``, ``remap``, ``input``, ``output``,
``scan_lockup_`` and ``scan_out_buffer_``), and a clock gate or tie cell that
synthesis did not write by its master, because a new tie cell is named after
its load. Timing-driven global placement names its buffers and inverters as
timing repair does, so they share a class. A cell's stage is the first stage
DEF that holds it, and only cells still present in the final DEF are counted,
so the logs' insertion counts are higher (the clock tree stage inserted 10,511
hold buffers, of which 10,431 remain). The ECO cells are the column eco.
Synthesized cells that placement and repair removed count against the total,
and the rows for scan flops and resizing give the area change of cells that
kept their names. Areas are the LEF sizes, which sum to the synthesis report's
Liberty figure over the netlist. The script fails if an added cell matches no
class, or if the classes do not add up to the final stage summary's cell count
and area.

In the resizing table, a cell counts once if its master differs from its
synthesized master, taken after the one-for-one swap to a scan flop. The hold
buffer table follows each chain of hold buffers to the flops, macro pins or
ports that it feeds, through logic where the chain feeds logic first (through
logic counts those chains), and a chain that reaches endpoints of two kinds is
listed apart. The last table takes each hold-buffered flop endpoint with the
start of its worst hold path at FF in sign-off 9. Skew is the capture flop's
clock arrival less the launch flop's, so a positive skew asks for more hold
delay. Macros have no clock arrival in those timing facts and are left out.

.. include:: added_cells.rst

Hold buffers are the largest added class, 1,260.5 um2 or 30% of the growth,
after the scan flops' 1,670.8 um2. Of the 15,547 hold buffers, 6,437 (510.4
um2) drive the scan inputs of the chains, where each flop's output meets the
next flop's scan input with no logic between. Another 4,146 serve flops whose
worst hold path starts at an input port, and 2,749 serve macro input pins. The
skew between gated and ungated sinks is small at FF: the clock reaches gated
flops 2.7 ps later on average, and at hold-buffered endpoints with one gated
and one ungated end the mean skew lies between -3.0 and +5.2 ps. Those
endpoints take 933 hold buffers on data inputs and 1,653 on scan inputs. How
many of them the skew alone makes necessary was not measured.

Every hold check at FF carries 8 ps of hold uncertainty, and each layout
stage pads to a further 10 ps. The output of a flop that meets the scan input
of the next flop directly had 18.3 ps of hold slack in sign-off 9 where both
flops hang on one leaf buffer, with 32.2 ps of reconvergence credit for the
shared clock path. Where the two clock paths part near the root, most of that
credit is lost to the early and late derates, so a scan input needs padding
mostly where its neighbours in the chain sit on different branches of the
tree. The input ports and macro pins share a different cause. The minimum
delay of 0 on an input port counts from the clock pin of a reference register,
and the timer gives that clock path and the capture flop's no credit for their
shared part of the tree, so a port-to-flop path pays the derates over the
whole tree. A macro input needs 50 ps of hold from its Liberty view. Both
therefore take chains of BUFx2, which gives about 14 ps at FF. In run 17 a flop
fed from an input port took 3.2 hold buffers on average and a macro pin 2.7,
against 1.3 at a scan input.

The 10 ps margin of the last stage is set by the port paths. Taken endpoint
by endpoint over run 17, sign-off 9 read port-to-flop hold 5.0 ps worse than
the extraction of the eco stage in the median and 7.4 ps worse at most, other
flop inputs at most 5.3 ps worse, and macro pins at most 4.3 ps worse. A
margin of 5 ps at the clock tree stage alone saved no buffers on a layout of
commit 9c1ec2b (8,611 against 8,585), because the routing stages padded the
same endpoints later.

Hold repair now frees the delay cells HB2xp67 to HB4xp67 and bars BUFx2
while it runs, at every stage. HB2xp67 has the area of BUFx2 and about 20 ps
of delay at FF. The delay cells are also slower at SS, so the port paths that
sit between their setup and hold budgets lose setup slack.

============================  ======  =========  ==========  =======  ======
layout                        hold    hold area  cell area   setup    hold
                              cells   (um2)      (um2)       (ps)     (ps)
============================  ======  =========  ==========  =======  ======
run 17, sign-off 9            15,547  1,260.5    17,179.8    +11.0    +7.5
delay cells (commit 04d5047)  11,668  883.0      16,810.8    +6.8     +6.3
============================  ======  =========  ==========  =======  ======

Both rows are of the present netlist (the synthesized netlist of run 17, 84,898
cells), counted with ``make added-cells``. Setup is at SS and hold at FF, from
``signoff run signoff/tlas.toml --only slack,electrical``, and electrical
passed in both. The DRC deck of the sign-off (``--only drc``) found no
violation on the GDS of commit 04d5047 in its default 131 of the 651 windows,
and its unjudged markers fall in the same 14 rules as those of sign-off 9
(122,763 against 122,463). The other 520 windows were not drawn. Freeing
HB3xp67 and HB4xp67 alone gave fewer buffers (7,873) but more area (712.4 um2)
on a layout with the scan change below.

Running the flops of each clock gate together in the scan chains cut the hold
buffers to 8,585 (659.7 um2) on a layout of commit 9c1ec2b, with 1,942 on scan
inputs against 6,182. Sign-off then failed setup at SS by 9.8 ps on the
l1_rsp_data paths, where u_l1_port.capture_data[54] had 39.0 ps of hold
slack. The stages
choose the reference register of the port delays before wires are estimated
or extracted, and sign-off chooses it on the extracted tree. Reading the
constraints again on the wires of each stage (commit 06fff13) brought the
setup slack of the eco stage close to sign-off (-21.5 against -18.2 ps) and
cut the hold buffers to 8,214 (631.5 um2), but sign-off still failed setup
from trv_cmd_valid. Both changes were then taken into the flow of release 1.1
(commits 00e49e7 and e206cc3), whose layouts close setup with the clock tree,
floorplan and ECO changes of that release.

The same tables for run 41, the layout of release 1.1, generated by ``make
added-cells`` with ``ADDED_CELLS_SIGNOFF`` naming the folder of the sign-off's
checks on that layout and ``ADDED_CELLS_OUT=doc/added_cells_run41.rst``:

.. include:: added_cells_run41.rst

The layout adds 21,288 cells and 3,507.5 um2 to the 68,422 synthesized cells,
against 29,271 and 4,230.6 um2 in run 17. Hold buffers fall from 15,547 to
9,106 (1,260.5 to 691.9 um2): the delay cells give more delay for the same
area, the scan chains keep each clock gate's flops together (2,488 buffers on
scan inputs against 6,437), and the tree is shallower. The port buffers
(3,517) and scan flops (1,617.6 um2) remain, since every port keeps its buffer
and every flop its scan twin.

Flop arrays
~~~~~~~~~~~

Every flop structure of about 500 bits or more is listed below with the
arithmetic that sets it. A queue is counted as entries times entry bits, and a
structure that the second table splits by field (the issue slots, the lookup
queue) is counted whole. Each saving below is measured by synthesis at 3
slices (``make synth``, flops and standard-cell area before scan) against the
RTL just before that change, in the order of the list, starting from the
netlist of run 17 (22,925 flops, 12,949.2 um2). The three changes taken
bring it to 22,194 flops and 12,523.3 um2, 731 flops and 425.9 um2 less.

=====================================  ===========  ===========================================================
structure                              bits         what sets the depth and width
=====================================  ===========  ===========================================================
L1 response buffer                     4 x 512      One line per L1 tag. L1 returns at most 4 credits, so at
(``u_l1_port.buffer_line``)            = 2,048      most 4 requests are outstanding, and a response carries a
                                                    512-bit line. Sized to need.
L1 response capture                    512          The response pins are registered before the buffer, one
(``u_l1_port.capture_data``)                        line. Sized to need, but loaded in every cycle.
L1 request data                        256 + 1      The stack word of the last spill and the half that it
(``u_l1_port.req_data_q``,                          writes. The pins take the word in that half and zeros in
``req_data_high_q``)                                the other, as the spill client gives them. Sized to need.
Instance result queue                  2 x 494      The instance record less its 24 reserved bits (488) and
(``u_instance_cache.result_*``)        = 988        the ray ID. The cache accepts a lookup only while an
                                                    entry is free for it and for every lookup or answer in
                                                    its three stages, so two entries allow two lookups in
                                                    flight, where 3 slices take one ray every 6 cycles.
Issue slots                            2 x 744      Matrix 384, BLAS root 64, instance ID 32, ray operand 224,
(``u_ray_table.slot_*``)               = 1,488      tmin 32, ray ID 6 and flags 2. Two entries, so that one
                                                    waits for the transform while the next takes its ray part
                                                    from the save macro a cycle after its result. The matrix,
                                                    root and instance ID repeat the result queue entry, so
                                                    that the entry is free once the slot takes it.
Side queue                             6 x 136      One side record for every ray in flight. A ray takes 27
(``u_transform.side_entry``)           = 816        cycles from issue to output and a slice takes a ray at
                                                    most every 18, so each slice has at most 2 in flight, 6
                                                    at 3 slices. Sized to need.
Pass-through stages                    2 x 528      Two stages of the 528-bit bus, the latency of 2 that the
(``u_passthrough``)                    = 1,056      interface gives. Sized to need.
Fill data, node and instance cache     2 x 512      The fill engine copies the line out of the L1 response
(``u_miss_tracker.fill_data``)         = 1,024      buffer when it takes the fill, so that the L1 tag and the
                                                    buffer's output are free while it installs the line and
                                                    answers up to 8 parked lookups. Sized to need.
Fill table, node cache                 8 x 38       Index 32, L1 tag 2 and four flags for each fill. A lookup
(``u_miss_tracker.fill_*``             = 304        is accepted only while the held fills plus the lookups in
in ``u_node_cache``)                                the three stages plus the one accepted now stay below the
                                                    entries, so one lookup per cycle needs more entries than
                                                    held fills plus 4. Sized to need.
Fill table, instance cache             4 x 38       As for the node cache. The two result entries keep at
(``u_miss_tracker.fill_*``             = 152        most 2 lookups in the stages with the one accepted, so 4
in ``u_instance_cache``)                            entries let hits pass with one fill held. Above 7 slices
                                                    the cache has 4 result entries and keeps 8 fills.
Node response                          512          The registered 512-bit node response at the west edge.
(``u_node_cache.rsp_data_q``)                       Sized to need.
Lookup queue                           8 x 38       Instance index 32 and ray ID 6. The queue keeps a RETIRE
(``u_ray_table.lookup_entry_*``)       = 304        or an ERROR from waiting behind INSTANCEs while the
                                                    transform is full. A RETIRE held back keeps its ray ID
                                                    longer, and the 64 IDs carry at most 64 rays per round
                                                    trip (see Throughput), so the queue has 8 entries at 3
                                                    slices and 16 above.
Ray masks and flags                    64 x 10      One 8-bit mask and 2 flag bits for each of the 64 ray IDs,
(``u_ray_table.ray_mask``, flags)      = 640        read by the cull test. Sized to need.
Save queue                             2 x 262      The world part (256 bits) and ray ID of an accepted ray.
(``u_ray_table.save_entry_*``)         = 524        An INSTANCE read takes the save port first and a ray write
                                                    waits at most one cycle, so two entries hold the waiting
                                                    ray and the next. Sized to need.
=====================================  ===========  ===========================================================

The structures below held, or still hold, more than their function needs:

* The L1 request data held the whole 512-bit line of a spill, of which one
  half is always zero. It now holds the 256-bit stack word and one bit for the
  half, and the pins are rebuilt from them. Synthesis gives 22,670 flops and
  12,838.1 um2, so 255 flops and 111.1 um2 less than run 17.
* The issue slots copy the matrix, BLAS root and instance ID (480 bits a slot)
  from the head of the instance result queue, and they keep the copies. A
  result entry is reserved from the lookup's acceptance until the slot takes
  it, at least 5 cycles. If the slot read the three fields from the entry, the
  entry would stay until the slot issues, and in the workload run a slot
  waits at least 2 cycles from its take to its issue (4 cycles for 553 of 934
  records at 6 slices, counted with counters added to a copy of the RTL of
  release 1.0.1). Two entries held for at least 7 cycles give one hit every
  3.5 cycles, above 18/N at 6 slices (3.0) and 7 slices (2.57), so the change
  needs three entries up to 7 slices. A trial RTL with the entry kept until
  its slot leaves, three entries up to 7 slices and four above, had 463 flops
  and 248.4 um2 less (synthesis). Its bench passed at 3 slices and the
  workload read 18.000 at 6 slices, but 18.011 at 7, 18.580 at 8 and 18.944
  at 9 (``make bench-slices``), and its equivalence proof ended undecided
  after 616 s, since a ring of three entries leaves a fourth pointer value
  unreachable. The copies therefore stay.
* The fill tables kept 8 fills in each cache. The node cache keeps them,
  because it must take one lookup per cycle on a hit. With 4 entries and no
  fill held, its ready falls after four lookups in a row, and the caches run
  took 79 cycles for its 64 hits and failed. The instance cache takes a
  lookup every 2.5 cycles at best, and its result reservation already bounds
  the lookups in flight, so it now has 4 fills up to 7 slices. Synthesis
  gives 22,501 flops and 12,683.4 um2, 169 flops and 154.7 um2 less than with
  8. Besides the 152 table bits, the fill numbers in the parked lookups and
  the request path lose a bit each. The bench passes with 64 hits in 64
  cycles, and the workload still reads 18.000 at 3, 6 and 7 slices
  (``make bench`` and ``make bench-slices``).

* The lookup queue had 16 entries at every slice count. Its occupancy was
  measured in the workload run at each slice count, in every unstalled cycle
  in which it held an entry:

  ======  ==============  =============  ===============  ==============
  slices  cycles with an  mean entries   cycles above 8   cycles full
          entry
  ======  ==============  =============  ===============  ==============
  3       5,572           14.9           5,419            3,620
  6       2,890           12.1           2,165            995
  7       2,505           12.5           2,026            672
  8       2,139           9.9            1,263            309
  9       1,852           6.9            648              80
  ======  ==============  =============  ===============  ==============

  The counts come from counters added to a copy of the RTL of release 1.0.1.
  The queue holds more than 8 entries in most of those cycles at 3 to 8
  slices. With 8 entries the workload read 18.000 at 3 slices, but 18.383 at
  4, 19.531 at 5, 20.824 at 6 and 21.457 at 7 (``make bench-slices``). A
  full queue holds the command queue, RETIREs included, so a ray ID is freed
  later, and the 64 IDs hold the rate to 18/N only while the round trip stays
  within 64 x 18/N cycles (384 at 3 slices, 288 at 4, 192 at 6). The round
  trip itself was not measured. The queue therefore has 8 entries at 3
  slices, where the block is built, and 16 above. Synthesis gives 22,194
  flops and 12,523.3 um2, 307 flops and 160.1 um2 less than with 16. The
  bench passes at 3 slices, and with 16 entries the workload reads 18.000 at
  6 and 7 slices, 18.086 at 8 and 18.264 at 9.

* The fill data registers are kept. They could go if the fill engine left
  its line in the L1 response buffer, but the line would then hold its L1 tag
  and the buffer's single output until the engine frees the fill. In the
  workload run the engine holds a fill for 7 cycles on average (448 cycles
  for 64 node fills and 224 for 32 instance fills, at every slice count from
  3 to 9), and in the caches run for up to 33 cycles. The four L1 tags are
  already all busy in 172 unstalled cycles of the workload run at each slice
  count, with a request waiting for a tag in 150 of them, and every other
  client's response would wait behind the fill for the buffer's output. A
  copy of the RTL with the 4 instance fills, and with the registers replaced
  by wires, was only synthesized and does not work. It has 1,024 flops and
  443.8 um2 less than the same RTL with the registers, before the second
  buffer output or the arbitration that it would need. The cycle counts come
  from counters added to a copy of the RTL of release 1.0.1.

Enables without clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register bit whose enable has no clock gate keeps a hold multiplexer in
front of a plain flop. It is clocked in every cycle and takes its own value
back while the enable is low, so it spends clock and internal power in every
cycle and costs about 0.12 um2 of multiplexer. A bit behind a clock gate sees
no edge while its enable is low and takes D on every edge, with no feedback.

A bit counts in the enable column of the unit table if its flop is mapped with
an enable (its own output fed back through the hold multiplexer) and its clock
does not come from a clock gate. In the netlist of run 17 that gave 12,517
bits, 11,381 of them in the ray table, the two caches, the ray stack and the
register block. Their queue and table entries load in every cycle in which
they are free, so that no port valid gates a register, because a port valid
taken as the enable of some 530 flops reached their clock gates too late.

The RTL now gates these groups with ``tlas_clock_gate`` instances, as the
transform does. Every enable comes from flops: a registered valid or
operation, a queue pointer and count, a registered ray ID, or the stall alone
for the registers that load in every unstalled cycle. Each enable is ORed
with ``reset``, so that a register with a synchronous reset takes it although
the stall or the enable is low, and ``test_enable`` is tied to 0 (the layout
connects ``scan_en``). The last column gives the share of cycles with the
enable high in the testbench's workload run at 3 slices (9,891 cycles), from
``make gate-activity``.

=============================================  =====  =====  ==========================================  =======
register group                                 gates  bits   enable source                               enabled
=============================================  =====  =====  ==========================================  =======
ray mask and flags (``u_ray_table.g_ray``)     64     640    ray record written for this ray ID          0.3%
save queue entries (``g_save``)                4      524    entry at the write pointer, queue not full  25.8 to
                                                                                                         68.9%
slot ray part, operand and tmin (``g_slot``)   4      512    slot filled from the save read              4.8%
command queue entries (``g_entry``)            2      78     entry at the write pointer, queue not full  12.5 to
                                                                                                         47.7%
per-ray vectors and intake registers           5      689    not stalled                                 96.2%
node response (``u_node_cache.g_response``)    4      518    hit or fill answer in stage 3               19.0%
node cache stage registers                     2      198    not stalled                                 96.2%
instance cache stage registers                 1      132    not stalled                                 96.2%
spill word and address (``u_ray_stack``)       3      308    spill read in the second stage              0.3%
ray stack state (``u_ray_stack.g_state``)      64     768    ray record or second-stage write of this    0.4 to
                                                             ray ID                                      0.6%
BLAS output record (``u_blas_port``)           4      360    transform output valid                      9.6%
event counters (``u_csr.g_counter``)           9      288    registered event flag                       0.1 to
                                                                                                         18.3%
error counter and read data (``u_csr``)        2      64     error flags, register access                0.1, 0.5%
base registers (``u_csr.g_base``)              6      126    register write to this address              0.1%
all new gates                                  174    5,205
=============================================  =====  =====  ==========================================  =======

Synthesis at 3 slices then gives 591 clock gates (241 instantiated, 350
inferred) with 13,987 of the 22,926 flops behind them (61%, against 8,782 and
38% in run 17), 78,032 cells and 12,255.6 um2 of standard cells before scan
(84,186 cells and 12,877.7 um2 before these gates, with the macro access gates
already in). The new gates' enables have at least 80.8 ps of slack in the
synthesis netlist timing.

The flop arrays left out above were then resized, after which synthesis at 3
slices gave 591 clock gates over 13,987 of 22,195 flops (63.0%), 74,979 cells
and 11,892.7 um2. A second round gates them and the remaining enable registers
of 16 bits or more in the same way, with 44 more gates over 2,800 bits. The
table below lists them, with the enable activity of the same workload run
(9,897 cycles, ``make gate-activity``). The rows from the fill line to the
fill request address are in the miss trackers of both caches, and their
activity gives the node cache first.

=============================================  =====  =====  ==========================================  =======
register group                                 gates  bits   enable source                               enabled
=============================================  =====  =====  ==========================================  =======
L1 request address, tag and byte enables       1      110    arbiter accept                              1.3%
L1 request data and half (``u_l1_port``)       2      257    arbiter accept of a spill                   0.3%
fill line and engine index (``g_data``)        8      1,088  engine load of a matched fill               0.8, 0.4%
fill line index (``g_fill``)                   12     384    park into this free fill                    0.1 to 0.8%, 0.2%
parked rays and fills (``u_queue_gate``)       2      136    park or reserved slot                       2.1, 0.9%
address operands (``u_operand_gate``)          2      151    request move or address step                2.7, 1.4%
address sum (``u_sum_gate``)                   2      72     address step                                2.1, 1.1%
fill request address (``u_request_gate``)      2      77     request finish                              0.8, 0.4%
lookup queue entries (``u_ray_table``)         8      304    entry at the write pointer, queue not full  1.8 to 28.3%
stack command queue (``u_ray_stack.g_entry``)  2      78     entry at the write pointer, queue not full  21.9 to 69.2%
stack second stage (``u_second_gate``)         1      58     not stalled                                 96.0%
stack response (``u_response_gate``)           1      40     second stage valid                          12.9%
refill address (``u_refill_gate``)             1      45     refill waiting for its acknowledge          0.1%
all second-round gates                         44     2,800
=============================================  =====  =====  ==========================================  =======

Three enables come from the L1 port's arbitration in their own cycle: the
request's accept, and in each miss tracker the request move and finish,
which take the port's ready. That decode reads only flops (the free tags, the
arbiter state and the clients' request valids), and it is not moved a cycle
earlier, because that would need each client's next request valid. The fill
index gate takes the park alone, and a join keeps the old index through the
data input. The allocation itself also waits for the join, which comes
through the fill compare and the invalidate. Taken as the enable, it left
-3.1 ps at the instance cache's first fill in the synthesis netlist timing of
the first version of this round.

Synthesis at 3 slices now gives 635 clock gates with 16,787 of the 22,195
flops behind them (75.6%), 72,272 cells and 11,579.7 um2 of standard cells
before scan. The second round's enables have at least 45.7 ps of slack in
the synthesis netlist timing. The layout estimate of synthesis still misses
the clock on the output path from ``req_data_high_q`` to ``l1_req_data``, by
15 ps (24 ps before the second round, on ``l1_req_valid``).

The following registers still have an enable without a gate, for the reasons
given:

* The valid and LRU bits of the caches (1,024 bits), the response status and
  counting flags of the ray table (192 bits) and the node cache's unanswered
  counts (256 bits) are written one bit or one ray at a time, so a gate per
  entry would carry one to four bits.
* The fill L1 tags (2 bits a fill), the spill tag rays (6 bits a tag) and the
  parked lookups' engine flags (8 bits a cache) are too narrow for a gate of
  their own.
* The register block's held access fields (39 bits) are clocked by
  ``reg_clk`` and load on the start of an access, which is decoded from the
  ``reg_req`` pin in the same cycle.
* The ray stack's per-ray spill flags (64 bits) load in every unstalled cycle
  and can take a gate on the stall alone. Such a gate has been synthesized
  but not yet run through the testbench and the equivalence check, so the
  flags are not gated yet.

The matrix, BLAS root and instance ID of each issue slot (480 bits) and each
instance result entry (494 bits) are now gated as well, with four gates to a
slot or an entry (``u_ray_table.g_slot_side``,
``u_instance_cache.g_result``). A free slot loads while the result port's
valid is high, and the load in the cycle of the take is the one that stays.
That valid decodes the instance cache's result count, and a result entry
loads on a push to its tail, which decodes the stage 3 operation and hit and
the queue's head and count, so neither enable had to move a cycle earlier.
The slot's ray ID, flags and cull bit (9 bits) keep their hold multiplexer.
Alone, on top of the structure changes, this gave 607 clock gates with
15,935 of the 22,195 flops behind them (71.8%, against 63.0% before). With the
second round above, synthesis of the frozen RTL at 3 slices gives 651 clock
gates with 18,735 of the 22,195 flops behind them (84%), and 68,422 standard
cells of 11,258.0 um2, against 84,898 cells of 12,949.2 um2 and 38% for
release 1.0.1 (``make unit-sizes``). The new enables have at least 93.9 ps of slack in the synthesis netlist timing, and
each is high in 4.8% of the workload run's 9,897 cycles at 3 slices
(``make gate-activity``). Above 7 slices the four result entries take 16
gates, and synthesis at 9 slices gives the 24 new enables at least 54.5 ps of
slack.

Release 1.2 adds one clock gate in ``u_csr`` (``u_error_info_gate``) over the
9 bits of ERROR_INFO, enabled by its load, a write of 1 to STATUS bit 1 or
reset, and the three 6-bit ray registers beside the error flags, which load in
every cycle and have neither enable nor gate. Release 1.3 replaces the node
cache's 64 outstanding flags with the 256 bits of its unanswered counts, which
are listed above, and adds one open bit to each of the ray stack's two
request queue entries, behind that entry's gate. The figures in this section
were taken before release 1.2 and include neither release's registers.
