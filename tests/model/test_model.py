# Tests of the Hosta-TRA reference model

import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from hosta_tra_model import *  # noqa: E402,F403


# tenants maps a tenant to (cap, weight, flow rates)
def build(model, tenants, capacity=None):
    if capacity is not None:
        assert not model.apb_write(CAPACITY, capacity)
    flow = 0
    for tenant, (cap, weight, rates) in tenants.items():
        assert not model.apb_write(PARAM_BASE + 4 * tenant, param_word(cap, weight))
        for rate in rates:
            assert model.update(update_word(OP_INSTALL, flow, tenant, rate)) is None
            flow += 1
    return flow


def field(word, low, width):
    return word >> low & ((1 << width) - 1)


def decode(word):
    return {
        "epoch": field(word, 36, 4),
        "last": field(word, 35, 1),
        "satisfied": field(word, 34, 1),
        "capped": field(word, 33, 1),
        "tenant": field(word, 24, 9),
        "allowance": field(word, 0, 24),
    }


def read(model, address):
    data, error = model.apb_read(address)
    assert not error
    return data


# worked cases

def test_interface_example():
    model = Model()
    build(model, {0: (10, 1, [20]), 1: (10, 1, [30, 40])}, capacity=100)
    words = [decode(w) for w in model.reallocate()]

    assert [w["allowance"] for w in words[:2]] == [20, 70]
    assert all(w["allowance"] == 0 for w in words[2:])
    assert model.last.shares == [40, 70, 70]
    assert model.last.levels == [80, 70, 10]
    assert model.last.weight_sums == [2, 1, 0]
    assert read(model, STATUS) & STATUS_CONVERGED
    assert read(model, REMAINDER) == 10
    assert read(model, SHARE) == 70


def test_word_fields():
    model = Model()
    build(model, {0: (10, 1, [20]), 1: (10, 1, [30, 40]), 2: (50, 3, [5])}, capacity=100)
    words = [decode(w) for w in model.reallocate()]

    assert [w["tenant"] for w in words] == list(range(TENANTS))
    assert [w["last"] for w in words] == [0] * 511 + [1]
    assert all(w["epoch"] == 1 for w in words)
    assert [(w["capped"], w["satisfied"]) for w in words[:4]] == [(1, 1), (1, 1), (0, 1), (0, 1)]


def test_r1_mixed_caps():
    model = Model()
    build(model, {0: (50000, 10, [10000]), 1: (20000, 10, [100000, 100000])}, capacity=100000)
    words = [decode(w) for w in model.reallocate()]

    assert model.last.shares == [7000, 7000]
    assert model.last.passes == 2
    assert words[0]["allowance"] == 10000
    assert words[1]["allowance"] == 90000
    assert sum(w["allowance"] for w in words) <= 100000
    assert read(model, REMAINDER) == 0


def test_r1_all_under_cap():
    model = Model()
    build(model, {0: (50000, 10, [10000]), 1: (250000, 10, [100000, 100000])}, capacity=100000)
    words = [decode(w) for w in model.reallocate()]

    assert model.last.weight_sums[0] == 0
    assert model.last.passes == 1
    assert read(model, SHARE) == 0
    assert [w["allowance"] for w in words[:2]] == [10000, 200000]
    assert all(w["satisfied"] and not w["capped"] for w in words)
    assert read(model, STATUS) & STATUS_CONVERGED


def test_r4_four_passes():
    # Tenants 5 and 6 sit at and under their caps, so sum B = 49,500 and L1 = 10,000.
    tenants = {
        1: (2000, 100, [2100]),
        2: (1500, 100, [4900]),
        3: (7000, 100, [12000]),
        4: (30000, 1, [80000]),
        5: (9000, 50, [9000]),
        6: (20000, 7, [0]),
    }
    model = Model()
    build(model, tenants, capacity=59500)
    words = [decode(w) for w in model.reallocate()]
    result = model.last

    assert result.levels[0] == 10000
    assert result.shares == [33, 49, 64]
    assert result.satisfied_in == {1: 2, 2: 3, 3: result.output_pass}
    assert result.passes == 3
    assert [w["allowance"] for w in words[1:7]] == [2100, 4900, 12000, 30064, 9000, 0]
    assert not read(model, STATUS) & STATUS_CONVERGED
    assert read(model, REMAINDER) == 1436
    assert read(model, SHARE) == 64


def test_satisfied_at_exact_share():
    model = Model()
    build(model, {0: (0, 2, [40]), 1: (0, 3, [1000])}, capacity=100)
    words = [decode(w) for w in model.reallocate()]

    assert model.last.shares == [20, 20, 20]
    assert model.last.satisfied_in == {0: 2}
    assert model.last.converged
    assert [w["allowance"] for w in words[:2]] == [40, 60]


def test_output_pass_at_exact_share():
    # As the four-pass case, with tenant 3's excess raised to exactly w * s3.
    model = Model()
    build(model, {1: (2000, 100, [2100]), 2: (1500, 100, [4900]),
                  3: (7000, 100, [13400]), 4: (30000, 1, [80000])}, capacity=50500)
    words = [decode(w) for w in model.reallocate()]

    assert model.last.shares == [33, 49, 64]
    assert model.last.satisfied_in[3] == model.last.output_pass
    assert not model.last.converged
    assert words[3]["allowance"] == 13400


def test_share_kept_when_weight_runs_out():
    # Pass 2 satisfies the only tenant above its cap, so W2 = 0 and s2 keeps s1.
    model = Model()
    build(model, {0: (10, 4, [70]), 1: (30, 9, [30])}, capacity=300)
    words = [decode(w) for w in model.reallocate()]

    assert model.last.passes == 2
    assert model.last.shares == [65, 65]
    assert words[0]["allowance"] == 70
    assert read(model, SHARE) == 65
    assert read(model, STATUS) & STATUS_CONVERGED


def test_zero_weight_over_cap():
    model = Model()
    build(model, {0: (100, 0, [500]), 1: (100, 2, [150])}, capacity=1000)
    words = [decode(w) for w in model.reallocate()]

    assert model.last.weight_sums[0] == 2
    assert (words[0]["allowance"], words[0]["capped"], words[0]["satisfied"]) == (100, 1, 0)
    assert words[1]["allowance"] == 150


def test_capacity_below_caps():
    model = Model()
    build(model, {0: (600, 5, [900]), 1: (700, 5, [800])}, capacity=1000)
    words = [decode(w) for w in model.reallocate()]

    assert model.last.levels[0] == 0
    assert [w["allowance"] for w in words[:2]] == [600, 700]
    assert read(model, REMAINDER) == 0


def test_demand_saturates():
    model = Model()
    rates = [RATE_MAX] * 130
    build(model, {9: (DEMAND_MAX, 1, rates)})
    assert not model.apb_write(TENANT_SEL, 9)
    assert read(model, TENANT_SUM) == 130 * RATE_MAX

    words = [decode(w) for w in model.reallocate()]
    assert read(model, TENANT_DEMAND) == DEMAND_MAX
    assert words[9]["allowance"] == DEMAND_MAX
    assert words[9]["satisfied"]


# allocation properties

def random_case(rng):
    count = rng.choice([4, 16, 64, 512])
    caps = [rng.randrange(0, 1 << rng.choice([8, 14, 20])) for _ in range(count)]
    demand = [rng.randrange(0, 1 << rng.choice([8, 14, 20, 24])) for _ in range(count)]
    weights = [rng.choice([0, 1, 2, rng.randrange(256), 255]) for _ in range(count)]
    capacity = rng.randrange(0, 1 << 24)
    return demand, caps, weights, capacity


def test_random_allocations():
    rng = random.Random(11)
    unconverged = 0
    for _ in range(600):
        demand, caps, weights, capacity = random_case(rng)
        result = allocate(demand, caps, weights, capacity)
        base_sum = sum(min(d, c) for d, c in zip(demand, caps))

        assert result.shares == sorted(result.shares)
        assert sum(result.allowance) <= max(capacity, base_sum)
        assert result.remainder == max(0, capacity - sum(result.allowance))
        for d, c, a in zip(demand, caps, result.allowance):
            assert min(d, c) <= a <= d
        unconverged += not result.converged
    assert unconverged > 0


# rate updates and errors

def test_install_update_remove():
    model = Model()
    assert model.update(update_word(OP_INSTALL, 7, 300, 1000)) is None
    assert model.update(update_word(OP_INSTALL, 4095, 300, 24)) is None
    assert model.update(update_word(OP_UPDATE, 7, 12, 400)) is None
    assert model.sums[300] == 424
    assert model.sums[12] == 0

    assert model.update(update_word(OP_REMOVE, 7, 12, 999)) is None
    assert model.sums[300] == 24
    assert model.update(update_word(OP_INSTALL, 7, 12, 5)) is None
    assert model.sums[12] == 5
    assert model.err_count == 0


def test_error_operations():
    model = Model()
    model.update(update_word(OP_INSTALL, 3, 40, 500))
    cases = [
        (update_word(OP_INSTALL, 3, 41, 9), "install", INT_ERR_INSTALL),
        (update_word(OP_UPDATE, 4, 40, 9), "update", INT_ERR_UPDATE),
        (update_word(OP_REMOVE, 4, 40, 0), "remove", INT_ERR_REMOVE),
        (update_word(OP_ILLEGAL, 3, 40, 9), "op", INT_ERR_OP),
    ]
    for count, (word, kind, bit) in enumerate(cases, 1):
        assert model.update(word) == kind
        assert read(model, ERR_COUNT) == count
        assert read(model, INT_STATUS) & bit
    assert read(model, INT_STATUS) == 0xF
    assert model.sums[40] == 500 and model.sums[41] == 0
    assert model.flow_tenant[3] == 40 and model.flow_rate[3] == 500
    assert not model.flow_valid[4]


def test_err_count_saturates():
    model = Model()
    for _ in range(ERR_COUNT_MAX + 3):
        model.update(update_word(OP_REMOVE, 1))
    assert read(model, ERR_COUNT) == ERR_COUNT_MAX


def test_err_count_cleared_by_any_write():
    model = Model()
    model.update(0)
    model.update(0)
    assert not model.apb_write(ERR_COUNT, 0x1234, strb=0)
    assert read(model, ERR_COUNT) == 0
    assert read(model, INT_STATUS) == INT_ERR_OP


# registers

RESET_VALUES = {
    CTRL: 0, STATUS: 0, INT_STATUS: 0, INT_ENABLE: 0, ERR_COUNT: 0,
    CAPACITY: 100000, PERIOD: 4096, REMAINDER: 0, TENANT_SEL: 0,
    TENANT_SUM: 0, TENANT_DEMAND: 0, SHARE: 0, REALLOC_CYCLES: 0,
}


def test_reset_values():
    model = Model()
    for address, value in RESET_VALUES.items():
        assert model.apb_read(address) == (value, False)
    for tenant in (0, 1, 255, 511):
        assert model.apb_read(PARAM_BASE + 4 * tenant) == (0, False)


def test_unmapped_addresses():
    model = Model()
    for address in list(range(0x034, 0x800, 4)) + [0x001, 0x016, 0x802]:
        assert model.apb_read(address) == (0, True)
        assert model.apb_write(address, 0xFFFFFFFF)
    for address, value in RESET_VALUES.items():
        assert model.apb_read(address) == (value, False)


def test_read_only_writes():
    model = Model()
    build(model, {3: (5, 1, [40])})
    model.reallocate()
    assert not model.apb_write(TENANT_SEL, 3)
    before = {address: model.apb_read(address) for address in READ_ONLY}
    for address in READ_ONLY:
        assert model.apb_write(address, 0xFFFFFFFF)
    assert {address: model.apb_read(address) for address in READ_ONLY} == before


def test_field_widths():
    model = Model()
    widths = {CTRL: 0x1, INT_ENABLE: 0x3F, CAPACITY: 0xFFFFFF, PERIOD: 0xFFFFF,
              TENANT_SEL: 0x1FF, PARAM_BASE + 4 * 511: 0xFFFFFFFF}
    for address, mask in widths.items():
        data = 0xFFFFFFFF & ~CTRL_START & ~CTRL_ABORT if address == CTRL else 0xFFFFFFFF
        assert not model.apb_write(address, data)
        assert read(model, address) == mask
    assert not model.busy


def test_strobes():
    model = Model()
    model.apb_write(PARAM_BASE + 8, 0x11223344)
    model.apb_write(PARAM_BASE + 8, 0xAABBCCDD, strb=0b1010)
    assert read(model, PARAM_BASE + 8) == 0xAA22CC44

    model.apb_write(CAPACITY, 0x00FFFFFF, strb=0b0001)
    assert read(model, CAPACITY) == (100000 & ~0xFF) | 0xFF

    model.apb_write(CTRL, CTRL_START, strb=0b0001)
    assert not model.busy


def test_int_status_w1c_and_irq():
    model = Model()
    for op in (OP_UPDATE, OP_REMOVE, OP_ILLEGAL):
        model.update(update_word(op, 0))
    assert read(model, INT_STATUS) == INT_ERR_UPDATE | INT_ERR_REMOVE | INT_ERR_OP
    assert not model.irq

    model.apb_write(INT_ENABLE, INT_ERR_REMOVE)
    assert model.irq
    model.apb_write(INT_STATUS, INT_ERR_REMOVE | INT_ERR_INSTALL)
    assert read(model, INT_STATUS) == INT_ERR_UPDATE | INT_ERR_OP
    assert not model.irq

    model.apb_write(INT_STATUS, 0xFF, strb=0b1110)
    assert read(model, INT_STATUS) == INT_ERR_UPDATE | INT_ERR_OP


def test_start_and_status():
    model = Model()
    build(model, {0: (10, 1, [20])})
    model.apb_write(CTRL, CTRL_START | CTRL_TIMER_EN)
    assert read(model, CTRL) == CTRL_TIMER_EN
    assert read(model, STATUS) == STATUS_BUSY | 1 << STATUS_EPOCH_SHIFT

    words = [model.take_word() for _ in range(TENANTS)]
    assert decode(words[-1])["last"]
    assert model.take_word() is None
    assert read(model, STATUS) == STATUS_CONVERGED | 1 << STATUS_EPOCH_SHIFT
    assert read(model, INT_STATUS) == INT_DONE


def test_epoch_counts_and_wraps():
    model = Model()
    epochs = [decode(model.reallocate()[0])["epoch"] for _ in range(17)]
    assert epochs == list(range(1, 16)) + [0, 1]


def test_held_start():
    model = Model()
    build(model, {0: (10, 1, [20])}, capacity=15)
    model.start()
    model.apb_write(CTRL, CTRL_START)
    model.apb_write(CTRL, CTRL_START)
    assert read(model, STATUS) & STATUS_START_HELD

    first = [model.take_word() for _ in range(TENANTS)]
    assert model.busy
    assert not read(model, STATUS) & STATUS_START_HELD
    second = [model.take_word() for _ in range(TENANTS)]
    assert not model.busy
    assert model.take_word() is None
    assert decode(first[0])["epoch"] == 1 and decode(second[0])["epoch"] == 2


def test_param_write_during_reallocation():
    model = Model()
    build(model, {0: (10, 1, [20]), 1: (10, 1, [70])}, capacity=100)
    model.start()

    assert not model.apb_write(PARAM_BASE + 4, param_word(50, 2))
    assert read(model, STATUS) & STATUS_PENDING
    assert read(model, PARAM_BASE + 4) == param_word(50, 2)
    assert read(model, PARAM_BASE) == param_word(10, 1)
    assert model.apb_write(PARAM_BASE, param_word(1, 1))
    assert read(model, INT_STATUS) == INT_PARAM_DROP

    words = [decode(model.take_word()) for _ in range(TENANTS)]
    assert words[1]["allowance"] == 70
    assert not read(model, STATUS) & STATUS_PENDING
    assert read(model, PARAM_BASE + 4) == param_word(50, 2)
    assert read(model, PARAM_BASE) == param_word(10, 1)
    assert read(model, INT_STATUS) == INT_PARAM_DROP | INT_DONE


def test_pending_write_seen_by_held_start():
    model = Model()
    build(model, {0: (10, 1, [20]), 1: (10, 1, [70])}, capacity=100)
    model.start()
    model.apb_write(PARAM_BASE + 4, param_word(10, 3), strb=0b1000)
    model.start()
    first = [decode(model.take_word()) for _ in range(TENANTS)]
    second = [decode(model.take_word()) for _ in range(TENANTS)]

    assert model.last.shares[0] == 20
    assert (first[1]["allowance"], second[1]["allowance"]) == (70, 70)
    assert (first[0]["allowance"], second[0]["allowance"]) == (20, 20)


def test_abort():
    model = Model()
    build(model, {0: (10, 1, [20]), 1: (10, 1, [70])}, capacity=100)
    model.reallocate()
    model.apb_write(INT_STATUS, INT_ALL)
    model.apb_write(CAPACITY, 50)
    model.apb_write(CTRL, CTRL_START)
    model.take_word()
    model.apb_write(PARAM_BASE, param_word(99, 9))

    model.apb_write(CTRL, CTRL_ABORT)
    assert model.take_word() is None
    assert read(model, STATUS) == (STATUS_ABORTED | STATUS_CONVERGED | 2 << STATUS_EPOCH_SHIFT)
    assert read(model, REMAINDER) == 10
    assert read(model, SHARE) == 70
    assert read(model, INT_STATUS) == INT_DONE
    assert read(model, PARAM_BASE) == param_word(99, 9)

    assert decode(model.reallocate()[0])["epoch"] == 3
    assert not read(model, STATUS) & STATUS_ABORTED


def test_abort_when_idle():
    model = Model()
    assert model.abort() == []
    model.apb_write(CTRL, CTRL_ABORT)
    assert read(model, STATUS) == 0
    assert read(model, INT_STATUS) == 0


def test_abort_releases_held_start():
    model = Model()
    model.start()
    model.start()
    assert len(model.abort()) == TENANTS
    assert read(model, STATUS) & STATUS_BUSY
    assert decode(model.take_word())["epoch"] == 2


def test_core_reset():
    model = Model()
    build(model, {4: (10, 1, [20, 30])}, capacity=77)
    model.update(0)
    model.apb_write(INT_ENABLE, INT_ALL)
    model.apb_write(PERIOD, 12)
    model.apb_write(TENANT_SEL, 4)
    model.reallocate()
    model.start()
    model.apb_write(PARAM_BASE, 1)

    model.core_reset()
    for address, value in RESET_VALUES.items():
        assert model.apb_read(address) == (value, False)
    assert model.apb_read(PARAM_BASE + 16) == (0, False)
    assert model.take_word() is None
    assert not any(model.flow_valid)
    assert model.update(update_word(OP_INSTALL, 0, 4, 1)) is None


# replay file

def test_replay_file_is_current(tmp_path):
    output = tmp_path / "replay.hex"
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), str(output)], check=True)
    committed = ROOT / "tests" / "cases" / "model_replay.hex"
    assert output.read_text() == committed.read_text()
