# Hosta-TRA reference model at transaction level

from dataclasses import dataclass, field

FLOWS = 4096
TENANTS = 512
RATE_MAX = (1 << 17) - 1
DEMAND_MAX = (1 << 24) - 1
ERR_COUNT_MAX = 65535

# update ops
OP_ILLEGAL = 0
OP_INSTALL = 1
OP_UPDATE = 2
OP_REMOVE = 3

# register addresses
CTRL = 0x000
STATUS = 0x004
INT_STATUS = 0x008
INT_ENABLE = 0x00C
ERR_COUNT = 0x010
CAPACITY = 0x014
PERIOD = 0x018
REMAINDER = 0x01C
TENANT_SEL = 0x020
TENANT_SUM = 0x024
TENANT_DEMAND = 0x028
SHARE = 0x02C
REALLOC_CYCLES = 0x030
PARAM_BASE = 0x800

READ_ONLY = (STATUS, REMAINDER, TENANT_SUM, TENANT_DEMAND, SHARE, REALLOC_CYCLES)

# CTRL bits
CTRL_TIMER_EN = 1 << 0
CTRL_START = 1 << 8
CTRL_ABORT = 1 << 9

# STATUS bits
STATUS_BUSY = 1 << 0
STATUS_PENDING = 1 << 1
STATUS_CONVERGED = 1 << 2
STATUS_ABORTED = 1 << 3
STATUS_START_HELD = 1 << 4
STATUS_EPOCH_SHIFT = 8

# INT_STATUS bits
INT_ERR_INSTALL = 1 << 0
INT_ERR_UPDATE = 1 << 1
INT_ERR_REMOVE = 1 << 2
INT_ERR_OP = 1 << 3
INT_PARAM_DROP = 1 << 4
INT_DONE = 1 << 5
INT_ALL = 0x3F

ERROR_BITS = {
    "install": INT_ERR_INSTALL,
    "update": INT_ERR_UPDATE,
    "remove": INT_ERR_REMOVE,
    "op": INT_ERR_OP,
}


def update_word(op, flow, tenant=0, rate=0):
    return (op << 38) | (flow << 26) | (tenant << 17) | rate


def param_word(cap, weight):
    return (weight << 24) | cap


def allowance_word(epoch, tenant, allowance, satisfied, capped):
    last = tenant == TENANTS - 1
    return ((epoch << 36) | (last << 35) | (satisfied << 34) | (capped << 33)
            | (tenant << 24) | allowance)


def strobe_mask(strb):
    mask = 0
    for byte in range(4):
        if strb >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


@dataclass
class Allocation:
    demand: list
    base: list
    excess: list
    allowance: list
    levels: list = field(default_factory=list)
    weight_sums: list = field(default_factory=list)
    shares: list = field(default_factory=list)
    satisfied_in: dict = field(default_factory=dict)
    passes: int = 1
    share: int = 0
    converged: bool = True
    remainder: int = 0

    @property
    def output_pass(self):
        return self.passes + 1


def allocate(demand, caps, weights, capacity):
    count = len(demand)
    base = [min(d, c) for d, c in zip(demand, caps)]
    excess = [d - b for d, b in zip(demand, base)]

    # pass 1
    level = max(0, capacity - sum(base))
    weight_sum = sum(w for w, e in zip(weights, excess) if e > 0)
    share = level // weight_sum if weight_sum else 0
    result = Allocation(demand, base, excess, [])
    result.levels.append(level)
    result.weight_sums.append(weight_sum)
    result.shares.append(share)

    # passes 2 and 3
    while weight_sum and result.passes < 3:
        result.passes += 1
        newly = [t for t in range(count)
                 if t not in result.satisfied_in and 0 < excess[t] <= weights[t] * share]
        for t in newly:
            result.satisfied_in[t] = result.passes
            level -= excess[t]
            weight_sum -= weights[t]
        assert level >= 0
        if weight_sum:
            share = level // weight_sum
        result.levels.append(level)
        result.weight_sums.append(weight_sum)
        result.shares.append(share)
        if not newly:
            break

    # output pass
    for t in range(count):
        if t not in result.satisfied_in and 0 < excess[t] <= weights[t] * share:
            result.satisfied_in[t] = result.output_pass
            result.converged = False
        result.allowance.append(base[t] + min(excess[t], weights[t] * share))
    result.share = share
    result.remainder = max(0, capacity - sum(result.allowance))
    return result


class Model:

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.flow_valid = [False] * FLOWS
        self.flow_tenant = [0] * FLOWS
        self.flow_rate = [0] * FLOWS
        self.sums = [0] * TENANTS
        self.params = [0] * TENANTS
        self.demand = [0] * TENANTS

        self.timer_enable = False
        self.int_status = 0
        self.int_enable = 0
        self.err_count = 0
        self.capacity = 100000
        self.period = 4096
        self.remainder = 0
        self.tenant_select = 0
        self.share = 0
        self.realloc_cycles = 0
        self.converged = False
        self.aborted = False
        self.epoch = 0

        self.busy = False
        self.start_held = False
        self.pending = None
        self.queue = []
        self.current = None
        self.last = None

    # rate updates

    def update(self, word):
        op = word >> 38 & 3
        flow = word >> 26 & 0xFFF
        tenant = word >> 17 & 0x1FF
        rate = word & RATE_MAX

        error = None
        if op == OP_ILLEGAL:
            error = "op"
        elif op == OP_INSTALL:
            if self.flow_valid[flow]:
                error = "install"
            else:
                self.flow_valid[flow] = True
                self.flow_tenant[flow] = tenant
                self.flow_rate[flow] = rate
                self.sums[tenant] += rate
        elif not self.flow_valid[flow]:
            error = "update" if op == OP_UPDATE else "remove"
        elif op == OP_UPDATE:
            self.sums[self.flow_tenant[flow]] += rate - self.flow_rate[flow]
            self.flow_rate[flow] = rate
        else:
            self.flow_valid[flow] = False
            self.sums[self.flow_tenant[flow]] -= self.flow_rate[flow]
            self.flow_rate[flow] = 0

        if error:
            self.err_count = min(self.err_count + 1, ERR_COUNT_MAX)
            self.int_status |= ERROR_BITS[error]
        return error

    # reallocation

    def start(self):
        if self.busy:
            self.start_held = True
        else:
            self._begin()

    def _begin(self):
        self.epoch = (self.epoch + 1) & 0xF
        self.aborted = False
        self.busy = True
        self.start_held = False
        self.demand = [min(s, DEMAND_MAX) for s in self.sums]
        caps = [p & DEMAND_MAX for p in self.params]
        weights = [p >> 24 for p in self.params]
        self.current = allocate(self.demand, caps, weights, self.capacity)
        self.queue = [
            allowance_word(self.epoch, t, a, a == d, e > 0)
            for t, (a, d, e) in enumerate(zip(self.current.allowance, self.demand,
                                             self.current.excess))
        ]

    def _end(self):
        self.busy = False
        self.queue = []
        self.current = None
        self.int_status |= INT_DONE

        # pending write lands before a held start so that start sees it
        if self.pending is not None:
            tenant, data, mask = self.pending
            self.params[tenant] = (self.params[tenant] & ~mask | data & mask) & 0xFFFFFFFF
            self.pending = None
        if self.start_held:
            self._begin()

    def take_word(self):
        if not self.queue:
            return None
        word = self.queue.pop(0)
        if not self.queue:
            self.last = self.current
            self.converged = self.current.converged
            self.remainder = self.current.remainder
            self.share = self.current.share
            self.realloc_cycles = None
            self._end()
        return word

    def abort(self):
        if not self.busy:
            return []
        dropped = self.queue
        self.aborted = True
        self._end()
        return dropped

    def reallocate(self):
        assert not self.busy
        self.start()
        return [self.take_word() for _ in range(TENANTS)]

    # registers

    @property
    def status(self):
        return (self.busy * STATUS_BUSY
                | (self.pending is not None) * STATUS_PENDING
                | self.converged * STATUS_CONVERGED
                | self.aborted * STATUS_ABORTED
                | self.start_held * STATUS_START_HELD
                | self.epoch << STATUS_EPOCH_SHIFT)

    @property
    def irq(self):
        return bool(self.int_status & self.int_enable)

    def _param_value(self, tenant):
        value = self.params[tenant]
        if self.pending is not None and self.pending[0] == tenant:
            _, data, mask = self.pending
            value = value & ~mask | data & mask
        return value & 0xFFFFFFFF

    def apb_read(self, address):
        if address >= PARAM_BASE and address % 4 == 0:
            return self._param_value((address - PARAM_BASE) // 4), False
        registers = {
            CTRL: lambda: int(self.timer_enable),
            STATUS: lambda: self.status,
            INT_STATUS: lambda: self.int_status,
            INT_ENABLE: lambda: self.int_enable,
            ERR_COUNT: lambda: self.err_count,
            CAPACITY: lambda: self.capacity,
            PERIOD: lambda: self.period,
            REMAINDER: lambda: self.remainder,
            TENANT_SEL: lambda: self.tenant_select,
            TENANT_SUM: lambda: self.sums[self.tenant_select] & 0xFFFFFFFF,
            TENANT_DEMAND: lambda: self.demand[self.tenant_select],
            SHARE: lambda: self.share,
            REALLOC_CYCLES: lambda: self.realloc_cycles,
        }
        if address not in registers:
            return 0, True
        return registers[address](), False

    def apb_write(self, address, data, strb=0xF):
        mask = strobe_mask(strb)

        def merged(old, width_mask):
            return (old & ~mask | data & mask) & width_mask

        if address >= PARAM_BASE and address % 4 == 0:
            tenant = (address - PARAM_BASE) // 4
            if not self.busy:
                self.params[tenant] = merged(self.params[tenant], 0xFFFFFFFF)
            elif self.pending is None:
                self.pending = (tenant, data & mask, mask)
            else:
                self.int_status |= INT_PARAM_DROP
                return True
            return False

        if address == CTRL:
            if mask & 0xFF:
                self.timer_enable = bool(data & mask & CTRL_TIMER_EN)
            if data & mask & CTRL_ABORT:
                self.abort()
            if data & mask & CTRL_START:
                self.start()
        elif address == INT_STATUS:
            self.int_status &= ~(data & mask)
        elif address == INT_ENABLE:
            self.int_enable = merged(self.int_enable, INT_ALL)
        elif address == ERR_COUNT:
            self.err_count = 0
        elif address == CAPACITY:
            self.capacity = merged(self.capacity, DEMAND_MAX)
        elif address == PERIOD:
            self.period = merged(self.period, 0xFFFFF)
        elif address == TENANT_SEL:
            self.tenant_select = merged(self.tenant_select, 0x1FF)
        else:
            # read-only and unmapped addresses alike
            return True
        return False
