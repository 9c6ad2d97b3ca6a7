Trapani-TLAS interface
======================

This document gives what you see at every port and register of ``tlas``, so
that you can drive the block and check it from its pins alone. The function of
the units, the record formats and the arithmetic are in the specification
("Trapani-TLAS specification"). Cycle numbers are clk cycles unless a reg_clk
cycle is named.

The document describes release 1.2. It adds the ERROR_INFO register and reads
version 2 in ID, and every other register and port behaves as in release 1.1.


Conventions
-----------

Every interface is synchronous to the rising edge of its clock. A transfer
happens in cycle t when valid and ready are both high in t. The block drives
every ready from registered state and the stall, so no ready depends
combinationally on an input. A sender keeps valid and its data stable from the
cycle it raises valid until the transfer.

A response channel without a ready (node, stack and command responses, BLAS
records, L1 requests and L1 responses) carries one item in each cycle its
valid is high, and its receiver always takes it.

A transfer at any port of the core happens only in a cycle in which the stall
is low. The block gates every outgoing valid and every ready it drives with the
stall, so you see the stall as readies and valids that stay low. An
"unstalled cycle" below is a cycle in which the stall is low.

Data outputs are meaningful only in a cycle with their valid high (and
``reg_rdata`` only while ``reg_ack`` is high). In reset the data outputs may be
unknown, but every valid, ready, link and ``reg_ack`` output is a defined 0.

The traversal unit, the BLAS stage and L1 are called the partners. The
protocol rules that bind them are in the specification's section on protocol
rules. Where the block can see a violation it counts it in ERRORS and sets
STATUS bit 1.


Clocks, resets and links
------------------------

================  ===  =====  ====================================================
port              dir  width  meaning
================  ===  =====  ====================================================
``clk``           in   1      core clock, 0.680 ns
``rst_n``         in   1      core reset, active low, asynchronous assertion
``reg_clk``       in   1      register port clock, 4.0 ns, asynchronous to ``clk``
``reg_rst_n``     in   1      register port reset, active low, asynchronous
                              assertion
``trv_link_up``   out  1      traversal link, high while the core is out of reset
``blas_link_up``  out  1      BLAS link, high while the core is out of reset
``l1_link_up``    out  1      L1 link, high while the core is out of reset
================  ===  =====  ====================================================

Hold ``rst_n`` low for at least 8 clk cycles and ``reg_rst_n`` for at least 4
reg_clk cycles, with both clocks running. The specification derives both
figures. The two resets may overlap in any way, and each must meet its own
minimum.

The three links are registered outputs in the clk domain. They are low while
the core is in reset, including the cycles of the reset synchronizer's
release, and rise together in the cycle after the first cycle out of reset.
Because ``rst_n`` is low for at least 8 cycles, each link is low for at least
7 cycles plus the release, so the L1 partner sees ``l1_link_up`` low during
every core reset.

While ``blas_link_up`` or ``l1_link_up`` is low, that partner sends nothing:
no credit, no record and no response. It discards its responses to requests
made before the link fell. When the link rises it returns its full credit
count, 8 for BLAS and 4 for L1, one per cycle or in any pattern, starting in
the first cycle that the link is high or later. Before L1 returns any credit on
a new link, it must have performed or dropped every write that it accepted
before ``l1_link_up`` fell.

When ``trv_link_up`` falls, the traversal unit drops every outstanding request
and every ray ID. While it is low the traversal unit asserts no valid. After it
rises the traversal unit sends its rays again.

Reset behaviour by port
~~~~~~~~~~~~~~~~~~~~~~~

The table holds from the first rising clk edge with ``rst_n`` low. Before
that edge after power-up, the registered outputs (valids, readies, links
and the pass-through bus) can hold any value, because the core's registers
reset synchronously. Hold the partners in reset, or have them ignore the block,
until that edge. ``reg_ack`` is low from the moment ``rst_n`` is low, and from the
first rising reg_clk edge with ``reg_rst_n`` low.

===========================================  ================================  ==============================
port                                         in core reset                     in register-port reset
===========================================  ================================  ==============================
``trv_*_ready``, ``trv_*_rsp_valid``         low                               unaffected
``trv_link_up``, ``blas_link_up``,           low                               unaffected
``l1_link_up``
``blas_ray_valid``, ``l1_req_valid``         low                               unaffected
``blas_ray_credit``, ``l1_rsp_*``,           ignored                           unaffected
``l1_req_credit``, ``trv_*_valid``
``tex_out_data``                             keeps following ``tex_in_data``   unaffected
``reg_ack``                                  low                               low
``reg_req`` and its data                     sampled, no access performed      ignored
===========================================  ================================  ==============================

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Let cycle r be the first cycle in which the synchronized core reset is low.
It begins at the second rising clk edge after ``rst_n`` rises, or at the third
if the first edge resolves late. With ``test_mode`` = 1 it begins at the first
edge.

============  ======================================================================
cycle         what you see
============  ======================================================================
r             links still low. The stall is low (its flops reset to 0) and readies
              may be high, but no transfer happens because the traversal unit
              sends nothing while ``trv_link_up`` is low.
r + 1         all three links high. The stall is high because both credit counters
              are zero. Partners may return credits from this cycle on.
u             the second cycle after the later of the two partners' first credit
              pulses (at the earliest r + 3), because the credit pins are
              registered. The stall is low and the west ports accept their first
              transfer.
============  ======================================================================

Every cycle from r + 1 to u - 1 is counted in STALL_CYCLES.

For the register port, the first access after a reset is accepted as follows:

==========================  ==================================================================
reset that ended            first access
==========================  ==================================================================
``reg_rst_n``               The register side leaves reset at the second reg_clk edge after
                            ``reg_rst_n`` rises (third if the first resolves late). From the
                            next edge it samples ``reg_req``. It starts the access once it
                            also sees the core's acknowledge level idle.
``rst_n``                   ``reg_ack`` stays low until the register side sees the core reset
                            released, 2 or 3 reg_clk edges after ``rst_n`` rises. An access
                            that was open across the reset, or that starts now, is then
                            performed and acknowledged.
both                        Both conditions above.
==========================  ==================================================================

While the core is out of reset, ``reg_ack`` rises within 8 reg_clk cycles of
the first edge that samples ``reg_req`` high, also when the access follows the
previous one at once, and falls within 8 reg_clk cycles of the first edge that
samples ``reg_req`` low.


Ray in (west)
-------------

========================  ===  =====  ============================================
port                      dir  width  meaning
========================  ===  =====  ============================================
``trv_ray_valid``         in   1      a ray record is offered
``trv_ray_ready``         out  1      the block can take it
``trv_ray_data``          in   272    ray record
========================  ===  =====  ============================================

A ray transfers in cycle t. The block writes it into the world-ray save and the
in-flight table at the end of t, and counts it in RAYS_IN in the first
unstalled cycle after t. The ray's ID is active from cycle t + 1. A stack
operation or command for the ray is accepted at the earliest in t + 1. One
offered in t itself sees the ID as not active.

``trv_ray_ready`` can be low in a cycle in which the world-ray save is read for
a transform, besides the stalled cycles.

A ray record for an ID that is already active, or retiring, is accepted. It
overwrites the saved ray, empties that ray's stack (depth 0, no spilled
blocks), and increments ERRORS. The count of that ray's unacknowledged spills
is kept, so RETIRE still waits for them. The ray's stack contents are
unspecified from then until its RETIRE, because a spill from before the record
and one from after it can write the same block and L1 may perform them in
either order. Other rays are not affected. An INSTANCE of that ray already past
its save read uses the old ray, and one after it the new ray, never a mix.


Node lookup and response (west)
-------------------------------

==========================  ===  =====  ==========================================
port                        dir  width  meaning
==========================  ===  =====  ==========================================
``trv_node_req_valid``      in   1      a lookup is offered
``trv_node_req_ready``      out  1      the block can take it
``trv_node_req_ray``        in   6      ray ID
``trv_node_req_index``      in   32     node index I
``trv_node_rsp_valid``      out  1      a response, one cycle each
``trv_node_rsp_ray``        out  6      ray ID of the lookup
``trv_node_rsp_data``       out  512    the node, byte i at bits [8i+7:8i]
==========================  ===  =====  ==========================================

The node returned for index I is the L1 line at node_base + I x 64, as L1
returned it when the line was filled. Node lookups do not depend on the ray's
state, so a lookup for an ID that is not active is answered like any other.

A lookup accepted in cycle t that hits is answered in the 4th unstalled cycle
after t (t + 4 when no stall intervenes), within the bound of 5. A lookup that
misses is answered when its fill returns from L1, with no bound.

``trv_node_req_ready`` is low, besides the stalled cycles, in a cycle in which
a fill is written into the cache or a parked lookup is answered from a fill,
and while the miss queue cannot take another entry.

At most one lookup of a ray may be unanswered. A lookup accepted in the cycle
of the response to the ray's previous lookup is not a second unanswered one. A
second lookup of that ray is a violation. It is still answered, in any order
relative to the first, and it increments ERRORS. Responses of different rays
come in any order, so a hit of one ray can pass the miss of another.

Every accepted lookup is counted once, in NODE_HITS if it hit or in
NODE_MISSES if it was parked (missed, or joined a fill in flight). Which of the
two a lookup lands in depends on the cycle in which a fill installs, so check
the sum against the lookups accepted and the split only where the timing is
fixed.

The cache keys its lines on the node index, not the address. If you change
NODE_BASE, invalidate the node cache after the change, with no lookup
outstanding. Otherwise lookups can return lines read from the old base.


Stack request and response (west)
---------------------------------

============================  ===  =====  ==========================================
port                          dir  width  meaning
============================  ===  =====  ==========================================
``trv_stack_req_valid``       in   1      a stack operation is offered
``trv_stack_req_ready``       out  1      the block can take it
``trv_stack_req_pop``         in   1      1 = POP, 0 = PUSH
``trv_stack_req_ray``         in   6      ray ID
``trv_stack_req_pointer``     in   32     pointer to push (PUSH only)
``trv_stack_rsp_valid``       out  1      a response, one cycle each
``trv_stack_rsp_ray``         out  6      ray ID
``trv_stack_rsp_status``      out  2      0 OK, 1 EMPTY, 2 OVERFLOW, 3 INACTIVE
``trv_stack_rsp_pointer``     out  32     popped pointer, 0 for PUSH and every status
                                          other than OK
============================  ===  =====  ==========================================

Each operation is answered once. Responses of one ray come in request order,
and responses of different rays may pass each other. The latency is not
fixed: an operation that needs no L1 access is answered after the stack word's
read, modify and write, and a POP that needs a refill when the refilled block
arrives.

A stack holds 8 pointers in its word and up to 8 spilled blocks, 72 pointers in
all. A PUSH onto a full word spills the word to L1 and is answered OK without
waiting for the spill's acknowledgement. A PUSH when the word is full and 8
blocks are spilled is answered OVERFLOW, stores nothing, and sets STATUS
bit 0. A POP on an empty word with spilled blocks refills the last block and
returns its top pointer. A POP with nothing on the stack is answered EMPTY.
An operation on an ID that is not active, or that is retiring (RETIRE accepted,
RETIRED not yet sent), is answered INACTIVE and changes nothing. A refill is
sent only when no spill of the ray is unacknowledged.

When the stack's L1 operations in flight reach 2, the whole block stalls until
one of their responses arrives at the L1 port.


Ray command and response (west)
-------------------------------

==========================  ===  =====  ==========================================
port                        dir  width  meaning
==========================  ===  =====  ==========================================
``trv_cmd_valid``           in   1      a command is offered
``trv_cmd_ready``           out  1      the block can take it
``trv_cmd_retire``          in   1      1 = RETIRE, 0 = INSTANCE
``trv_cmd_ray``             in   6      ray ID
``trv_cmd_instance``        in   32     instance index J (INSTANCE only)
``trv_cmd_rsp_valid``       out  1      a response, one cycle each
``trv_cmd_rsp_ray``         out  6      ray ID
``trv_cmd_rsp_status``      out  2      0 SENT, 1 CULLED, 2 ERROR, 3 RETIRED
==========================  ===  =====  ==========================================

Each command is answered once, and responses of one ray come in request
order. Responses of different rays may pass each other.

=====================================================  ======================================
command and state at acceptance                        response
=====================================================  ======================================
INSTANCE, ray active, masks share a bit                SENT, in the cycle its object-space
                                                       record is sent east or later
INSTANCE, ray active, ray mask AND instance mask = 0   CULLED, nothing sent
INSTANCE, an INSTANCE of the ray is unanswered         ERROR after the response to the first,
                                                       counted
RETIRE, ray active                                     RETIRED once no spill of the ray is
                                                       unacknowledged and no INSTANCE of it
                                                       is unanswered
any command, RETIRE of the ray waiting                 ERROR after the RETIRED response,
                                                       counted
any command, ray not active                            ERROR, counted
=====================================================  ======================================

An INSTANCE accepted while its ray is active and no RETIRE of it waits counts
as unanswered from its acceptance to its response, whatever that response is,
so an INSTANCE accepted while an earlier one's ERROR is owed is answered ERROR
as well. An INSTANCE accepted in the cycle of the response to the ray's
previous INSTANCE is not a second unanswered one. The state at acceptance
decides an ERROR, which is counted in ERRORS at the time given under Registers,
however late it is answered.

Every INSTANCE that is not answered ERROR makes one instance lookup, counted
in INST_HITS or INST_MISSES, and a SENT record is counted in RAYS_OUT. The ID
is free from the cycle of the RETIRED response, and a ray record in that cycle
or later starts a new ray. From the acceptance of RETIRE on, stack
operations of the ray are answered INACTIVE and its commands ERROR. A ray
record for the ID before RETIRED is counted in ERRORS, and the RETIRE still
completes.

``trv_cmd_ready`` can be low, besides the stalled cycles, while a RETIRE waits,
while an ERROR is owed, or while the instance cache cannot take another lookup.

Send RETIRE only after every response of the ray on the node and stack
channels, and only once the BLAS stage has finished every record of the ray
and cleared its closest hit for that ID. The block cannot check the second
condition.


Object-space rays (east)
------------------------

======================  ===  =====  ================================================
port                    dir  width  meaning
======================  ===  =====  ================================================
``blas_ray_valid``      out  1      a record, one cycle each
``blas_ray_data``       out  360    object-space record
``blas_ray_credit``     in   1      one credit for each cycle it is high, counted
                                    one cycle later
``blas_link_up``        out  1      see clocks, resets and links
======================  ===  =====  ================================================

The block holds a credit counter that resets to 0. It adds one for every cycle
with ``blas_ray_credit`` high, stalled or not, one cycle after the pulse
because the pin is registered, and takes one for every record sent. A record is sent only while the counter is nonzero, at most one per
cycle, and only in an unstalled cycle. The partner may return at most 8 credits
in all, its buffer depth. Records come in the order of transform completion,
which for different rays need not be the order of their INSTANCE commands.


L1 requests and responses (north)
---------------------------------

==========================  ===  =====  ================================================
port                        dir  width  meaning
==========================  ===  =====  ================================================
``l1_req_valid``            out  1      a request, one cycle each
``l1_req_write``            out  1      1 = write (spill), 0 = read (fill or refill)
``l1_req_tag``              out  2      tag of the request
``l1_req_addr``             out  42     line byte address, bits 5:0 zero
``l1_req_byte_enable``      out  64     all ones for reads, one half for a spill
``l1_req_data``             out  512    write data, byte i at bits [8i+7:8i]
``l1_req_credit``           in   1      one credit for each cycle it is high
``l1_link_up``              out  1      see clocks, resets and links
``l1_rsp_valid``            in   1      a response, one cycle each
``l1_rsp_tag``              in   2      tag of the request answered
``l1_rsp_data``             in   512    read data, ignored for a write acknowledgement
==========================  ===  =====  ================================================

The credit counter resets to 0, adds one for every cycle with
``l1_req_credit`` high, stalled or not, one cycle after the pulse, and takes
one for each request. The partner returns at
most 4 credits in all. A request is sent only while the counter is nonzero, at
most one per cycle, in an unstalled cycle, with a tag that is free.

A tag is busy from its request until its response has been consumed from the
response buffer. The partner sends one response for each request, with its
tag, at the earliest in the cycle after the request and in any order. A write
is acknowledged by a response with its tag. The block takes every response,
stalled or not, into the response buffer, which has a line for each tag. The
response pins are registered, so a response reaches the buffer one cycle after
it arrives, and a response for a tag that is not waiting is ignored.

Request kinds:

==============  =====  ==============================  ================================
client          write  address                         byte enables and data
==============  =====  ==============================  ================================
node fill       0      node_base + I x 64              all ones, data unused
instance fill   0      instance_base + J x 64          all ones, data unused
spill           1      line of stack_base +            low or high half, the stack word
                       (r x 8 + b) x 32                in that half
refill          0      as for the spill                all ones, the block taken from
                                                       the same half
==============  =====  ==============================  ================================

The base registers are read when the request is made. Spills are counted in
SPILLS and refills in REFILLS when the L1 port takes them, which can be before
they leave at the pins.

L1 gives no order between a write and a later read of the same address, so
the block issues a refill of a ray only when no spill of that ray is
unacknowledged.


Pass-through (north to south)
-----------------------------

==================  ===  =====  ==========================================
port                dir  width  meaning
==================  ===  =====  ==========================================
``tex_in_data``     in   528    bus from the north edge
``tex_out_data``    out  528    bus to the south edge
==================  ===  =====  ==========================================

``tex_out_data`` in cycle t equals ``tex_in_data`` in cycle t - 2, in every
cycle of func mode. The bus is never stalled and never reset, so it keeps
passing data through either reset. Its first two output cycles after power-up
are unknown. In shift mode its flops are part of the scan chains.


Register port (east)
--------------------

==================  ===  =====  ====================================================
port                dir  width  meaning
==================  ===  =====  ====================================================
``reg_req``         in   1      request level
``reg_write``       in   1      1 = write, 0 = read
``reg_addr``        in   8      byte address, bits 1:0 ignored
``reg_wdata``       in   32     write data
``reg_ack``         out  1      acknowledge level
``reg_rdata``       out  32     read data, valid while ``reg_ack`` is high
==================  ===  =====  ====================================================

Every port is sampled or driven on ``reg_clk`` with a budget of 2.0 ns. The
host runs a four-phase handshake:

1. Drive ``reg_addr``, ``reg_write`` and ``reg_wdata``, and raise ``reg_req``.
2. Wait for ``reg_ack`` high, then take ``reg_rdata``.
3. Drop ``reg_req`` and wait for ``reg_ack`` low.

Keep ``reg_addr``, ``reg_write`` and ``reg_wdata`` stable from the rise of
``reg_req`` until ``reg_ack`` has fallen. The block holds ``reg_rdata`` stable
while ``reg_ack`` is high. ``reg_ack`` rises only while ``reg_req`` is high,
and only after the access presented with it has been performed. Once
``reg_ack`` has fallen you may raise ``reg_req`` for the next access at once.
The block starts it when its core side is idle and performs it with its own
address and data.

A read returns the register's value in the core cycle in which the access is
performed. Counters keep counting while they are read. A write to CONTROL is
acknowledged once its invalidate pending bits are set.

Registers
~~~~~~~~~

=====  ==============  ========  ==========  ====================================================
addr   name            access    reset       meaning
=====  ==============  ========  ==========  ====================================================
0x00   ID              RO        0x544C0002  block identifier and version (version 2)
0x04   CONTROL         WO        none        bit 0 invalidates the node cache, bit 1 the instance
                                             cache, reads 0
0x08   NODE_BASE_LO    RW        0           node base bits 31:0, bits 5:0 read as written and
                                             are ignored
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
0x4C   CONFIG          RO        ``SLICES``  bits 3:0 the number of FMA slices (3 to 9), bits 31:4
                                             read 0
0x50   ERROR_INFO      RO        0           kinds and ray of a counted protocol error, see error
                                             information below
=====  ==============  ========  ==========  ====================================================

The low base registers read bits 5:0 back as written, and the block uses those
bits as zero. Bits 31:10 of the HI registers read 0 and ignore writes. Other
addresses read 0 and ignore writes, and so do writes to RO registers. Counters
are 32 bits, wrap, and are reset by the core reset, as are the base registers
and STATUS. A STATUS bit that is set and cleared in the same cycle stays set.

ERRORS counts once for each of: an ERROR response, a ray record for an active
ID, and a second unanswered node lookup of one ray. Each is counted in the
first unstalled cycle after the request that causes it is accepted. STATUS
bit 1 is set with every count.

Every register write is idempotent. An access cut by a core reset may take
effect once or twice, with the same result either way. Because the core reset
also clears the registers, rewrite the base registers after every core reset.

Error information
~~~~~~~~~~~~~~~~~

ERROR_INFO gives you the kind and the ray of a counted protocol error, which
STATUS bit 1 and ERRORS do not. Bits 2:0 name the kinds in the order of the
list above.

=====  ================================================================
bits   meaning
=====  ================================================================
0      an ERROR response to a command
1      a ray record for an active or retiring ID
2      a second unanswered node lookup of one ray
7:3    read 0
13:8   ray ID of the lowest kind set in bits 2:0
30:14  read 0
31     valid, equal to STATUS bit 1 in every cycle
=====  ================================================================

The register is defined by its load rule alone. In a cycle in which ERRORS
counts, ERROR_INFO loads if STATUS bit 1 is clear before that cycle or a write
of 1 to STATUS bit 1 is performed in that cycle. It then holds every kind counted in that
cycle and the ray of the lowest of them. In every other cycle it holds its
value, except that a write of 1 to STATUS bit 1 in a cycle that counts no
error clears it to 0. The core reset clears it, and a reset of the register
port alone leaves it unchanged.

ERROR_INFO loads in the cycle in which ERRORS counts, so it follows the same
timing. An error counted while STATUS bit 1 is set changes only
ERRORS, and ERROR_INFO keeps the error it loaded. Note that an error
counted after you read ERROR_INFO and before your write to STATUS is cleared
by that write and shows only in ERRORS.


Scan (east)
-----------

=================  ===  =====  ====================================================
port               dir  width  meaning
=================  ===  =====  ====================================================
``scan_en``        in   1      shift enable, also every ICG's test enable
``test_mode``      in   1      bypasses the reset synchronizers with the reset pins
``scan_in``        in   8      chain inputs
``scan_out``       out  8      chain outputs, tied low in RTL, stitched by the flow
=================  ===  =====  ====================================================

In shift mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 5.0 ns
on the same edge. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and the
eight chains are balanced to within 2%. The reg_clk flops are at the end of
chain 7 behind a lockup latch. Hold ``scan_en`` and ``test_mode`` at 0 in func
mode.


Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says that the order is free, any order is correct and the
testbench must accept each.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Two lookups of one node line, line valid
     - Both hit and each is answered in the 4th unstalled cycle after its own
       acceptance. Two counts in NODE_HITS.
   * - Two lookups of one node line, line absent
     - One fill request goes to L1. The second lookup joins it and is parked.
       Both are answered from the fill data in the order they were parked, and
       both count in NODE_MISSES.
   * - A lookup of a line being filled
     - A lookup accepted before the fill's install slot (the cycle with
       ``trv_node_req_ready`` low in which the line is written) misses, joins
       the fill and is answered from the fill data. The fill stays outstanding
       until that lookup is answered. A lookup accepted after the install slot
       hits. Both outcomes return the same node.
   * - An eviction with parked requests
     - Requests parked on a fill are answered from that fill's data, not from
       the cache, so they get their own line even if a later fill has evicted
       it. A lookup that read the cache before an eviction is answered with the
       old line, and one that read it after misses. Data is never mixed.
   * - Invalidate while fills are in flight at L1 or in the response buffer
     - Every fill not yet installed answers the requests parked before the
       invalidate and does not install its line. A lookup of that line after
       the invalidate misses and makes a new fill request. Two fills of one
       line can then be outstanding, their responses may return in either
       order, and only the newer installs.
   * - Invalidate and lookup in the same unstalled cycle
     - The lookup is made after the invalidate and misses.
   * - Invalidate applied in the edge in which a fill installs
     - The invalidate wins. The line stays invalid, and a lookup of it after
       the acknowledgement misses.
   * - Invalidate written during a stall
     - The pending bit is kept through the stall and applied in the first
       unstalled cycle, before any lookup accepted after the write's
       acknowledgement.
   * - Two INSTANCE commands of different rays for one instance index
     - As for two node lookups of one line, with one way. Their transforms and
       responses may come in either order.
   * - PUSH onto a full word, then POP
     - The PUSH spills block b and is answered OK. The POP returns the pointer
       just pushed. The spill goes on in the background.
   * - POP that needs a refill while a spill of the ray is in flight
     - The refill is sent only after every spill of the ray is acknowledged.
       The POP is answered with the top pointer of the refilled block when the
       refill data arrives, and later operations of that ray are answered
       after it.
   * - Spills and refills of several rays
     - At most 2 are in flight, counted from their transfer at the L1 port to
       their response. At 2 the block stalls until a response arrives. Their
       L1 responses may come in any order.
   * - RETIRE with spills in flight
     - RETIRE is accepted and answered RETIRED only after every spill of the
       ray is acknowledged and no INSTANCE of it is unanswered. The ID stays
       active until then, and other rays go on.
   * - RETIRE while an INSTANCE of the ray is unanswered
     - RETIRED follows the INSTANCE's response.
   * - Register access across a core reset
     - ``reg_ack`` is low while the core is in reset. The open access is
       performed after the reset, and it may also have been performed before
       it. A write therefore takes effect once or twice, and a read returns
       the value after the reset. The registers themselves are reset, so a
       write that completed before the reset is lost.
   * - Register access across a register-port reset
     - The access is aborted. A write may have taken effect once or not at
       all, and read data is lost. Core state is otherwise unchanged. After the
       reset, start the access again.
   * - Register access across both resets
     - The outcomes of both rows above. The first access after both is
       accepted once the register side is out of reset and sees the core out
       of reset.
   * - A second INSTANCE of one ray
     - Answered ERROR after the response to the first, and counted in
       ERRORS. The first proceeds normally.
   * - A ray record for an active ID
     - Accepted, the saved ray is overwritten, the ray's stack is emptied, and
       ERRORS increments. Unacknowledged spills stay counted for RETIRE. The
       ray's stack contents are unspecified until its RETIRE, and no other ray
       is affected.
   * - Stack operation or command of a ray whose RETIRE is accepted
     - Stack operations are answered INACTIVE and change nothing. Commands
       are answered ERROR after RETIRED and counted in ERRORS.
   * - A ray record for an ID whose RETIRE is accepted
     - Counted in ERRORS. The RETIRE completes as for an active ID, and the
       ID is free from RETIRED.
   * - A second node lookup of one ray
     - Answered, in either order relative to the first, and ERRORS increments.
   * - Write of 1 to STATUS bit 1 in a cycle that counts an error
     - Set wins. STATUS bit 1 stays set, ERRORS counts the error, and
       ERROR_INFO loads the new error whether or not it was valid before.
   * - Write of 1 to STATUS bit 1 in a cycle that counts no error
     - STATUS bit 1 clears and ERROR_INFO clears (reads 0). The next counted
       error loads it.
   * - Requests of one ray on different channels
     - The order between channels is free. Within a channel, responses of one
       ray keep request order.
   * - Responses of different rays
     - The order is free on every channel.
   * - Credits or L1 responses during a stall
     - Counted and buffered. They can end the stall.
   * - CONTROL written twice
     - Each write invalidates. The second only drops lines filled between
       the two, which costs misses and changes no response.
