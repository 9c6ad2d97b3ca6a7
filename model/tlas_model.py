# Transaction-level model of tlas

from collections import deque

from transform import object_record, unpack_instance, unpack_ray

MASK32 = 0xFFFFFFFF
ADDRESS_MASK = (1 << 42) - 1
LINE_MASK = ADDRESS_MASK & ~63

# Stack response status
OK, EMPTY, OVERFLOW, INACTIVE = 0, 1, 2, 3

# Command response status
SENT, CULLED, ERROR, RETIRED = 0, 1, 2, 3

# Ray ID states
FREE, ACTIVE, RETIRING = "free", "active", "retiring"

# Protocol error kinds, in the bit order of ERROR_INFO
COMMAND_ERROR, RAY_ERROR, NODE_ERROR = 0, 1, 2

LOW_HALF = (1 << 32) - 1
HIGH_HALF = LOW_HALF << 32

REGISTER_NAMES = {
    0x24: "RAYS_IN", 0x28: "RAYS_OUT", 0x2C: "NODE_HITS", 0x30: "NODE_MISSES",
    0x34: "INST_HITS", 0x38: "INST_MISSES", 0x3C: "SPILLS", 0x40: "REFILLS",
    0x44: "STALL_CYCLES", 0x48: "ERRORS",
}


class ModelMismatch(AssertionError):
    pass


class Memory:
    """L1 contents as 64-byte lines, with every value each line has held."""

    def __init__(self, initial=None):
        self.time = 0
        self.history = {}
        self.initial = initial or (lambda line: 0)

    def read(self, address):
        line = address & LINE_MASK
        if line in self.history:
            return self.history[line][-1][1]
        return self.initial(line)

    def write(self, address, data, byte_enable=(1 << 64) - 1):
        self.time += 1
        line = address & LINE_MASK
        old = self.read(line)
        mask = 0
        for byte in range(64):
            if byte_enable >> byte & 1:
                mask |= 0xFF << (8 * byte)
        value = (old & ~mask) | (data & mask)
        self.history.setdefault(line, [(0, old)]).append((self.time, value))

    def values_since(self, address, since):
        # Every value held at some time in [since, now]
        line = address & LINE_MASK
        history = self.history.get(line, [(0, self.initial(line))])
        result = [value for time, value in history if time > since]
        before = [value for time, value in history if time <= since]
        if before:
            result.append(before[-1])
        return set(result)


class Ray:
    def __init__(self, record):
        self.state = ACTIVE
        self.record = record
        self.mask = unpack_ray(record)["mask"]
        self.reset_stack()
        self.spills_in_flight = set()
        # INSTANCEs accepted while the ray was active, not yet answered,
        # whatever their answer is to be
        self.instances_unanswered = 0

    def reset_stack(self):
        self.word = []
        self.spilled = 0
        self.blocks = {}


class Tlas:
    def __init__(self, memory=None):
        self.memory = memory or Memory()
        self.reset()

    # Core reset
    def reset(self):
        self.rays = {}
        self.counters = {name: 0 for name in REGISTER_NAMES.values()}
        self.status = 0
        self.error_kinds = 0
        self.error_ray = 0
        self.node_base = self.instance_base = self.stack_base = 0
        self.node_epoch = self.instance_epoch = self.memory.time
        self.node_seen = set()
        self.instance_seen = set()
        self.node_pending = {}
        self.stack_pending = {}
        self.command_pending = {}
        # For each ray's queue entry: whether its response ends an INSTANCE counted as unanswered
        self.command_closes = {}
        self.east_pending = {}
        self.l1_expected = deque()
        self.spills_unacknowledged = {}
        self.lookups = 0
        self.instance_lookups = 0
        self.node_first_touch = 0
        self.instance_first_touch = 0

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & MASK32

    def error(self, kind, ray_id):
        self.count_errors([(kind, ray_id)])

    # Count the protocol errors of one cycle
    # The hardware counts up to one error of each kind per cycle, and a STATUS
    # write can meet them, so the caller names the kinds and rays of a cycle.
    def count_errors(self, errors, status_write=0):
        rays = {}
        for kind, ray_id in errors:
            if kind not in (COMMAND_ERROR, RAY_ERROR, NODE_ERROR) or kind in rays:
                raise ValueError(f"error kind {kind} is unknown or given twice in one cycle")
            rays[kind] = ray_id & 0x3F
        clear = status_write & 3

        # Load the first error, or one that meets a clear of STATUS bit 1
        if rays and (not self.status & 2 or clear & 2):
            self.error_kinds = sum(1 << kind for kind in rays)
            self.error_ray = rays[min(rays)]
        elif clear & 2:
            self.error_kinds = self.error_ray = 0

        # Count them, and let a set win over the clear
        self.count("ERRORS", len(rays))
        self.status &= ~clear & 3
        if rays:
            self.status |= 2

    def ray(self, ray_id):
        return self.rays.get(ray_id)

    def active(self, ray_id):
        ray = self.rays.get(ray_id)
        return ray is not None and ray.state == ACTIVE

    # Ray intake
    def accept_ray(self, record):
        ray_id = unpack_ray(record)["ray_id"]
        self.count("RAYS_IN")
        ray = self.rays.get(ray_id)
        if ray is None or ray.state == FREE:
            self.rays[ray_id] = Ray(record)
            return

        # Overwrite the save and restart the stack, but keep the spills in flight
        self.error(RAY_ERROR, ray_id)
        ray.record = record
        ray.mask = unpack_ray(record)["mask"]
        ray.reset_stack()

    # Node lookups
    def accept_node_lookup(self, ray_id, index):
        address = (self.node_base + index * 64) & LINE_MASK
        pending = self.node_pending.setdefault(ray_id, [])
        if pending:
            self.error(NODE_ERROR, ray_id)
        self.lookups += 1
        if address not in self.node_seen:
            self.node_seen.add(address)
            self.node_first_touch += 1
        pending.append((address, self.node_epoch))

    def node_response(self, ray_id, data):
        # Several lookups of one ray may be answered in any order
        for entry in self.node_pending.get(ray_id, []):
            address, epoch = entry
            if data in self.memory.values_since(address, epoch):
                self.node_pending[ray_id].remove(entry)
                return
        raise ModelMismatch(f"node response for ray {ray_id} matches no lookup")

    # Stack operations
    def accept_stack(self, ray_id, pop, pointer=0):
        expected = self.stack_operation(ray_id, pop, pointer & MASK32)
        self.stack_pending.setdefault(ray_id, deque()).append(expected)
        return expected

    def stack_operation(self, ray_id, pop, pointer):
        if not self.active(ray_id):
            return INACTIVE, 0
        ray = self.rays[ray_id]
        if not pop:
            if len(ray.word) < 8:
                ray.word.append(pointer)
                return OK, 0
            if ray.spilled == 8:
                self.status |= 1
                return OVERFLOW, 0
            self.spill(ray_id, ray)
            ray.word = [pointer]
            return OK, 0
        if ray.word:
            return OK, ray.word.pop()
        if ray.spilled == 0:
            return EMPTY, 0
        self.refill(ray_id, ray)
        return OK, ray.word.pop()

    def block_address(self, ray_id, block):
        address = ((self.stack_base & ~63) + (ray_id * 8 + block) * 32) & ADDRESS_MASK
        return address & LINE_MASK, HIGH_HALF if address & 32 else LOW_HALF, 256 if address & 32 else 0

    def spill(self, ray_id, ray):
        line, byte_enable, shift = self.block_address(ray_id, ray.spilled)
        word = sum(value << (32 * i) for i, value in enumerate(ray.word))
        self.l1_expected.append(("spill", ray_id, line, byte_enable, word << shift))
        ray.spills_in_flight.add((ray.spilled, line))
        ray.blocks[ray.spilled] = list(ray.word)
        ray.spilled += 1
        self.count("SPILLS")

    def refill(self, ray_id, ray):
        ray.spilled -= 1
        line, _, _ = self.block_address(ray_id, ray.spilled)
        self.l1_expected.append(("refill", ray_id, line, (1 << 64) - 1, 0))
        ray.word = ray.blocks.pop(ray.spilled)
        self.count("REFILLS")

    def stack_response(self, ray_id, status, pointer):
        queue = self.stack_pending.get(ray_id)
        if not queue:
            raise ModelMismatch(f"stack response for ray {ray_id} with nothing pending")
        expected = queue.popleft()
        if expected != (status, pointer):
            raise ModelMismatch(f"stack response for ray {ray_id}: {status} {pointer:#x} "
                                f"where {expected[0]} {expected[1]:#x} was expected")

    # Ray commands
    # Each command is judged by its ray's state at acceptance. An INSTANCE
    # accepted while its ray is active counts as unanswered until its
    # response, whatever that response is, so an INSTANCE accepted meanwhile
    # is an ERROR even if the first is answered before it.
    def accept_command(self, ray_id, retire, instance=0):
        queue = self.command_pending.setdefault(ray_id, deque())
        closes = self.command_closes.setdefault(ray_id, deque())
        ray = self.rays.get(ray_id)
        if ray is None or ray.state != ACTIVE:
            self.error(COMMAND_ERROR, ray_id)
            queue.append({ERROR})
            closes.append(False)
            return
        if retire:
            ray.state = RETIRING
            queue.append({RETIRED})
            closes.append(False)
            return
        ray.instances_unanswered += 1
        closes.append(True)
        if ray.instances_unanswered > 1:
            self.error(COMMAND_ERROR, ray_id)
            queue.append({ERROR})
            return
        address = (self.instance_base + instance * 64) & LINE_MASK
        self.instance_lookups += 1
        if address not in self.instance_seen:
            self.instance_seen.add(address)
            self.instance_first_touch += 1
        queue.append(("instance", address, self.instance_epoch, ray.record))

    def instance_outcomes(self, entry):
        _, address, epoch, ray_record = entry
        outcomes = {}
        for record in self.memory.values_since(address, epoch):
            if unpack_ray(ray_record)["mask"] & unpack_instance(record)["mask"]:
                outcomes[object_record(record, ray_record)] = SENT
            else:
                outcomes[None] = CULLED
        return outcomes

    def east_record(self, record):
        ray_id = (record >> 352) & 0x3F
        queue = self.command_pending.get(ray_id)
        head = queue[0] if queue else None
        if not (isinstance(head, tuple) and record in self.instance_outcomes(head)):
            raise ModelMismatch(f"object-space record for ray {ray_id} not expected")
        queue[0] = {SENT}
        self.count("RAYS_OUT")

    def command_response(self, ray_id, status):
        queue = self.command_pending.get(ray_id)
        if not queue:
            raise ModelMismatch(f"command response for ray {ray_id} with nothing pending")
        head = queue[0]
        if isinstance(head, tuple):
            allowed = {CULLED} if None in self.instance_outcomes(head) else set()
        else:
            allowed = head
        if status not in allowed:
            raise ModelMismatch(f"command response {status} for ray {ray_id}, allowed {allowed}")
        ray = self.rays.get(ray_id)
        if status == RETIRED and ray.spills_in_flight:
            raise ModelMismatch(f"ray {ray_id} retired with a spill unacknowledged")
        queue.popleft()
        if self.command_closes[ray_id].popleft():
            ray.instances_unanswered -= 1
        if status == RETIRED:
            ray.state = FREE

    # L1 port
    def l1_request(self, write, address, byte_enable, data):
        # Requests of one ray's stack leave in order; fills are not predicted here
        for index, (kind, ray_id, line, enable, word) in enumerate(self.l1_expected):
            if (kind == "spill") == bool(write) and line == address and enable == byte_enable:
                if write and (data & self.enable_mask(enable)) != word:
                    raise ModelMismatch(f"spill data for ray {ray_id} differs")
                del self.l1_expected[index]
                if write:
                    self.memory.write(address, data, byte_enable)
                return kind, ray_id
        if write:
            raise ModelMismatch(f"unexpected L1 write at {address:#x}")
        return "fill", None

    @staticmethod
    def enable_mask(enable):
        return sum(0xFF << (8 * byte) for byte in range(64) if enable >> byte & 1)

    def spill_acknowledged(self, ray_id, address):
        ray = self.rays[ray_id]
        for entry in sorted(ray.spills_in_flight):
            if entry[1] == address:
                ray.spills_in_flight.discard(entry)
                return
        raise ModelMismatch(f"acknowledge for ray {ray_id} without a spill")

    # Register port
    def register_write(self, address, value):
        address &= 0xFC
        value &= MASK32
        if address == 0x04:
            # Later lookups never see lines installed before this point
            if value & 1:
                self.node_epoch = self.memory.time
                self.node_seen = set()
            if value & 2:
                self.instance_epoch = self.memory.time
                self.instance_seen = set()
        elif address == 0x20:
            self.count_errors((), value)
        else:
            bases = {0x08: ("node_base", 0, MASK32), 0x0C: ("node_base", 32, 0x3FF),
                     0x10: ("instance_base", 0, MASK32), 0x14: ("instance_base", 32, 0x3FF),
                     0x18: ("stack_base", 0, MASK32), 0x1C: ("stack_base", 32, 0x3FF)}
            if address in bases:
                name, shift, mask = bases[address]
                old = getattr(self, name)
                setattr(self, name, (old & ~(mask << shift)) | ((value & mask) << shift))

    def register_read(self, address):
        """Return the value, or (low, high) where only bounds are known."""
        address &= 0xFC
        if address == 0x00:
            return 0x544C0002
        if 0x08 <= address <= 0x1C:
            name = ("node_base", "instance_base", "stack_base")[(address - 0x08) // 8]
            value = getattr(self, name)
            return value & MASK32 if address & 4 == 0 else (value >> 32) & 0x3FF
        if address == 0x20:
            return self.status
        if address == 0x50:
            return (self.status >> 1 & 1) << 31 | self.error_ray << 8 | self.error_kinds
        name = REGISTER_NAMES.get(address)
        if name is None:
            return 0
        if name in ("NODE_HITS", "NODE_MISSES"):
            return self.bounds(name, self.lookups, self.node_first_touch)
        if name in ("INST_HITS", "INST_MISSES"):
            return self.bounds(name, self.instance_lookups, self.instance_first_touch)
        if name == "STALL_CYCLES":
            return (0, MASK32)
        return self.counters[name]

    @staticmethod
    def bounds(name, lookups, first_touch):
        # Every first touch since an invalidate misses; the rest depend on timing
        if name.endswith("MISSES"):
            return (first_touch, lookups)
        return (0, lookups - first_touch)

    def idle(self):
        busy = [ray for ray, queue in self.node_pending.items() if queue]
        busy += [ray for ray, queue in self.stack_pending.items() if queue]
        busy += [ray for ray, queue in self.command_pending.items() if queue]
        return not busy and not self.l1_expected
