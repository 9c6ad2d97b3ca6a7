#!/usr/bin/env python3
# Reference model tests

import argparse
import os
import struct
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import fp32  # noqa: E402
import tlas_model as tm  # noqa: E402

sys.dont_write_bytecode = True
from transform import object_record, pack_instance, pack_ray  # noqa: E402

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
        print(f"PASS {name}")
    else:
        results["failed"] += 1
        print(f"FAIL {name} {detail}")


def build_checker(folder):
    source = os.path.join(HERE, "check_fma.c")
    binary = os.path.join(folder, "check_fma")
    subprocess.run(["gcc", "-O2", "-Wall", "-o", binary, source, "-lm"], check=True)
    return binary


def read_vectors(path):
    with open(path) as vectors:
        return [line.split() for line in vectors if line.strip() and not line.startswith("//")]


def cross_check_random(binary, cases, chunk=1000000):
    # Compare the model with the library FMA over generated operands
    agree = total = 0
    first_difference = None
    seed = 1
    while total < cases:
        count = min(chunk, cases - total)
        data = subprocess.run([binary, str(count), str(seed)], check=True,
                              capture_output=True).stdout
        for a, b, c, expected in struct.iter_unpack("<4I", data):
            if fp32.fma(a, b, c) == expected:
                agree += 1
            elif first_difference is None:
                first_difference = (a, b, c, expected)
        total += count
        seed += 1
        print(f"  cross-check {total} cases, {agree} agree")
    detail = ""
    if first_difference:
        a, b, c, expected = first_difference
        detail = f"first difference {a:08x} {b:08x} {c:08x}: library {expected:08x}, " \
                 f"model {fp32.fma(a, b, c):08x}"
    check(f"fma cross-check, {agree} of {total} agree", agree == total, detail)


def cross_check_vectors(binary, path):
    # Run the committed vectors through both implementations
    rows = read_vectors(path)
    text = "".join(f"{a} {b} {c}\n" for a, b, c, _ in rows)
    output = subprocess.run([binary, "0", "0", "stdin"], input=text, capture_output=True,
                            text=True, check=True).stdout.split("\n")
    library = [int(line.split()[3], 16) for line in output if line]
    model_fails = library_fails = 0
    for (a, b, c, expected), other in zip(rows, library):
        expected = int(expected, 16)
        if fp32.fma(int(a, 16), int(b, 16), int(c, 16)) != expected:
            model_fails += 1
        if other != expected:
            library_fails += 1
    check(f"fma vectors against the model, {len(rows)} cases", model_fails == 0,
          f"{model_fails} differ")
    check(f"fma vectors against the library, {len(rows)} cases",
          library_fails == 0 and len(library) == len(rows), f"{library_fails} differ")


def library_chain(binary, triples):
    text = "".join(f"{a:08x} {b:08x} {c:08x}\n" for a, b, c in triples)
    output = subprocess.run([binary, "0", "0", "stdin"], input=text, capture_output=True,
                            text=True, check=True).stdout.split("\n")
    return [int(line.split()[3], 16) for line in output if line]


def word(hex_text, low, width=32):
    return (int(hex_text, 16) >> low) & ((1 << width) - 1)


def cross_check_transform(binary, path):
    rows = read_vectors(path)
    matrices = [[[word(instance, (4 * r + c) * 32) for c in range(4)] for r in range(3)]
                for instance, _, _ in rows]
    origins = [[word(ray, 32 * i) for i in range(3)] for _, ray, _ in rows]
    directions = [[word(ray, 96 + 32 * i) for i in range(3)] for _, ray, _ in rows]

    # Evaluate the chains one column at a time through the library FMA
    origin_sum = [[m[r][3] for r in range(3)] for m in matrices]
    direction_sum = [[0x80000000] * 3 for _ in matrices]
    for column in range(3):
        triples = []
        for m, o, d, os_, ds in zip(matrices, origins, directions, origin_sum, direction_sum):
            for r in range(3):
                triples.append((m[r][column], o[column], os_[r]))
                triples.append((m[r][column], d[column], ds[r]))
        values = iter(library_chain(binary, triples))
        for os_, ds in zip(origin_sum, direction_sum):
            for r in range(3):
                os_[r] = next(values)
                ds[r] = next(values)

    mismatches = model_mismatches = 0
    for (instance, ray, expected), os_, ds in zip(rows, origin_sum, direction_sum):
        # Assemble the record again from the field positions
        record = word(ray, 270, 2) << 358 | word(ray, 256, 6) << 352
        record |= word(instance, 456) << 320
        record |= word(instance, 384, 64) << 256
        record |= word(ray, 224) << 224 | word(ray, 192) << 192
        for i in range(3):
            record |= os_[i] << (32 * i) | ds[i] << (96 + 32 * i)
        if record != int(expected, 16):
            mismatches += 1
        if object_record(int(instance, 16), int(ray, 16)) != int(expected, 16):
            model_mismatches += 1
    check(f"transform vectors against the model, {len(rows)} cases", model_mismatches == 0,
          f"{model_mismatches} differ")
    check(f"transform vectors against the library chains, {len(rows)} cases", mismatches == 0,
          f"{mismatches} differ")


def expect_mismatch(action):
    try:
        action()
    except tm.ModelMismatch:
        return True
    return False


def expect_exception(kind, action):
    try:
        action()
    except kind:
        return True
    return False


def ray_record(ray_id, mask=0xFF):
    one = 0x3F800000
    return pack_ray([one, 0x40000000, 0x40400000], [0, 0x80000000, one], 0, 0x42C80000,
                    ray_id, mask, 1)


def acknowledge_stack_traffic(model):
    # Serve every expected stack request at once, as a patient L1 would
    while model.l1_expected:
        kind, ray_id, line, enable, data = model.l1_expected[0]
        model.l1_request(kind == "spill", line, enable, data)
        if kind == "spill":
            model.spill_acknowledged(ray_id, line)


def scenario_stack():
    model = tm.Tlas()
    model.register_write(0x18, 0x1000_0040)
    model.accept_ray(ray_record(5))
    pointers = list(range(100, 120))
    for pointer in pointers:
        model.accept_stack(5, False, pointer)
    check("stack pushes of 20 pointers spill two blocks", model.counters["SPILLS"] == 2)
    first = model.l1_expected[0]
    check("first spill is block 0 of ray 5 in the low half",
          first[2] == 0x1000_0040 + 5 * 256 and first[3] == tm.LOW_HALF)
    acknowledge_stack_traffic(model)
    popped = [model.accept_stack(5, True)[1] for _ in pointers]
    check("pops return the pointers in reverse through two refills",
          popped == pointers[::-1] and model.counters["REFILLS"] == 2)
    check("pop of an empty stack gives EMPTY", model.accept_stack(5, True) == (tm.EMPTY, 0))
    for status, pointer in [(tm.OK, 0)] * 20:
        model.stack_response(5, status, pointer)
    check("a wrong stack response is caught",
          expect_mismatch(lambda: model.stack_response(5, tm.OK, 0)))


def scenario_overflow():
    model = tm.Tlas()
    model.accept_ray(ray_record(9))
    statuses = [model.accept_stack(9, False, i)[0] for i in range(73)]
    check("the 73rd push overflows and sets the sticky bit",
          statuses[:72] == [tm.OK] * 72 and statuses[72] == tm.OVERFLOW and model.status & 1)
    check("overflow is not a protocol error", model.counters["ERRORS"] == 0)
    model.register_write(0x20, 1)
    check("STATUS write of 1 clears the sticky bit", model.register_read(0x20) == 0)


def scenario_commands():
    model = tm.Tlas()
    one = 0x3F800000
    matrix = [[one, 0, 0, 0x41200000], [0, one, 0, 0], [0, 0, one, 0]]
    instance = pack_instance(matrix, 0x1234, 0x0F, 77)
    culled_instance = pack_instance(matrix, 0x1234, 0xF0, 78)
    model.memory.write(0x40 * 3, instance)
    model.memory.write(0x40 * 4, culled_instance)
    model.accept_ray(ray_record(2, mask=0x01))

    check("stack operation on an inactive ray gives INACTIVE",
          model.accept_stack(3, False, 1) == (tm.INACTIVE, 0))
    model.accept_command(3, False, 3)
    model.command_response(3, tm.ERROR)
    check("command for an inactive ray is an ERROR and counted", model.counters["ERRORS"] == 1)

    model.accept_command(2, False, 3)
    model.accept_command(2, False, 3)
    check("an ERROR may not pass the unanswered INSTANCE",
          expect_mismatch(lambda: model.command_response(2, tm.ERROR)))
    expected = object_record(instance, ray_record(2, mask=0x01))
    model.east_record(expected)
    model.command_response(2, tm.SENT)
    model.command_response(2, tm.ERROR)
    check("INSTANCE sends the transformed record, the second is an ERROR",
          model.counters["RAYS_OUT"] == 1 and model.counters["ERRORS"] == 2)
    check("translation moves the origin x by 10",
          (expected & 0xFFFFFFFF) == fp32.from_float(11.0))

    model.accept_command(2, False, 4)
    check("masks with no common bit are CULLED",
          not expect_mismatch(lambda: model.command_response(2, tm.CULLED)))
    low, high = model.register_read(0x38)
    check("instance misses are bounded by the first touches", (low, high) == (2, 2))

    # A third INSTANCE, accepted after the first is answered but while the
    # second's ERROR is owed, meets an unanswered INSTANCE at acceptance
    model.accept_command(2, False, 3)
    model.accept_command(2, False, 3)
    model.east_record(expected)
    model.command_response(2, tm.SENT)
    errors = model.counters["ERRORS"]
    model.accept_command(2, False, 3)
    check("an INSTANCE behind an owed ERROR of an INSTANCE is an ERROR, counted at acceptance",
          model.counters["ERRORS"] == errors + 1)
    model.command_response(2, tm.ERROR)
    check("so it is not answered SENT",
          expect_mismatch(lambda: model.command_response(2, tm.SENT)))
    model.command_response(2, tm.ERROR)
    model.accept_command(2, False, 3)
    check("an INSTANCE once every earlier one is answered makes a lookup again",
          model.counters["ERRORS"] == errors + 1)


def scenario_retire():
    model = tm.Tlas()
    model.accept_ray(ray_record(12))
    for pointer in range(9):
        model.accept_stack(12, False, pointer)
    kind, ray_id, line, enable, data = model.l1_expected[0]
    model.l1_request(True, line, enable, data)
    model.accept_command(12, True)
    check("RETIRED before the spill acknowledge is caught",
          expect_mismatch(lambda: model.command_response(12, tm.RETIRED)))
    check("a stack operation after RETIRE finds the ray inactive",
          model.accept_stack(12, True) == (tm.INACTIVE, 0))
    model.accept_ray(ray_record(12))
    check("a ray record for a retiring ID is a counted violation", model.counters["ERRORS"] == 1)
    model.spill_acknowledged(12, line)
    model.command_response(12, tm.RETIRED)
    model.accept_ray(ray_record(12))
    check("the ID is reused after RETIRED", model.active(12) and model.counters["ERRORS"] == 1)


def scenario_invalidate():
    model = tm.Tlas()
    model.register_write(0x08, 0x0010_0000)
    address = 0x0010_0000 + 7 * 64
    model.memory.write(address, 0xAAAA)
    model.accept_ray(ray_record(1))
    model.accept_node_lookup(1, 7)
    model.node_response(1, 0xAAAA)
    model.accept_node_lookup(1, 7)
    model.memory.write(address, 0xBBBB)
    model.node_response(1, 0xAAAA)
    model.accept_node_lookup(1, 7)
    model.register_write(0x04, 1)
    check("a lookup accepted before the invalidate may get the old line",
          not expect_mismatch(lambda: model.node_response(1, 0xAAAA)))
    model.accept_node_lookup(1, 7)
    check("a lookup accepted after the invalidate never gets the old line",
          expect_mismatch(lambda: model.node_response(1, 0xAAAA)))
    model.node_response(1, 0xBBBB)
    model.accept_node_lookup(1, 7)
    model.accept_node_lookup(1, 8)
    check("a second unanswered lookup is counted", model.counters["ERRORS"] == 1)
    model.node_response(1, 0)
    model.node_response(1, 0xBBBB)
    check("misses are at least the first touches", model.register_read(0x30)[0] == 3)


def error_info(model):
    return model.register_read(0x50)


def info_value(kinds, ray_id):
    return 1 << 31 | ray_id << 8 | kinds


def scenario_error_info():
    model = tm.Tlas()
    check("ID reads version 2", model.register_read(0x00) == 0x544C0002)
    check("ERROR_INFO reads 0 after reset", error_info(model) == 0)
    valid_mismatches = []

    def step(action):
        action()
        if error_info(model) >> 31 != model.register_read(0x20) >> 1 & 1:
            valid_mismatches.append(f"{error_info(model):#x}")

    # Raise each kind alone through its own path
    step(lambda: model.accept_command(21, False, 0))
    check("a command ERROR alone reads kind 0 and its ray",
          error_info(model) == info_value(0b001, 21), f"{error_info(model):#x}")
    model = tm.Tlas()
    step(lambda: model.accept_ray(ray_record(34)))
    step(lambda: model.accept_ray(ray_record(34)))
    check("a ray record for an active ID alone reads kind 1 and its ray",
          error_info(model) == info_value(0b010, 34), f"{error_info(model):#x}")
    model = tm.Tlas()
    step(lambda: model.accept_node_lookup(47, 1))
    step(lambda: model.accept_node_lookup(47, 2))
    check("a second node lookup alone reads kind 2 and its ray",
          error_info(model) == info_value(0b100, 47), f"{error_info(model):#x}")

    # Count several kinds in one cycle, listed highest kind first
    model = tm.Tlas()
    step(lambda: model.count_errors([(tm.NODE_ERROR, 40), (tm.RAY_ERROR, 9)]))
    check("a ray and a node error in one cycle give both kinds and the ray record's ray",
          error_info(model) == info_value(0b110, 9) and model.counters["ERRORS"] == 2,
          f"{error_info(model):#x}, ERRORS {model.counters['ERRORS']}")
    model = tm.Tlas()
    step(lambda: model.count_errors([(tm.NODE_ERROR, 40), (tm.COMMAND_ERROR, 17)]))
    check("a command and a node error in one cycle give both kinds and the command's ray",
          error_info(model) == info_value(0b101, 17) and model.counters["ERRORS"] == 2,
          f"{error_info(model):#x}, ERRORS {model.counters['ERRORS']}")
    model = tm.Tlas()
    step(lambda: model.count_errors([(tm.NODE_ERROR, 40), (tm.RAY_ERROR, 9),
                                     (tm.COMMAND_ERROR, 63)]))
    check("three kinds in one cycle give all three and the command's ray, counted three times",
          error_info(model) == info_value(0b111, 63) and model.counters["ERRORS"] == 3,
          f"{error_info(model):#x}, ERRORS {model.counters['ERRORS']}")

    # Hold the first error while STATUS bit 1 stays set
    model = tm.Tlas()
    step(lambda: model.accept_command(5, False, 0))
    step(lambda: model.accept_ray(ray_record(6)))
    step(lambda: model.accept_ray(ray_record(6)))
    step(lambda: model.count_errors([(tm.COMMAND_ERROR, 7), (tm.NODE_ERROR, 8)]))
    check("later errors while valid leave ERROR_INFO and are counted in ERRORS",
          error_info(model) == info_value(0b001, 5) and model.counters["ERRORS"] == 4,
          f"{error_info(model):#x}, ERRORS {model.counters['ERRORS']}")
    step(lambda: model.register_write(0x20, 1))
    check("a clear of STATUS bit 0 alone leaves ERROR_INFO",
          error_info(model) == info_value(0b001, 5), f"{error_info(model):#x}")
    step(lambda: model.count_errors([(tm.RAY_ERROR, 3)], status_write=1))
    check("an error meeting a clear of STATUS bit 0 alone does not load",
          error_info(model) == info_value(0b001, 5), f"{error_info(model):#x}")

    # Clear STATUS bit 1 in the cycle of a new error
    step(lambda: model.count_errors([(tm.NODE_ERROR, 33)], status_write=2))
    check("a clear meeting a new error leaves STATUS bit 1 set",
          model.register_read(0x20) & 2 == 2 and model.counters["ERRORS"] == 6,
          f"STATUS {model.register_read(0x20):#x}, ERRORS {model.counters['ERRORS']}")
    check("a clear meeting a new error loads that error",
          error_info(model) == info_value(0b100, 33), f"{error_info(model):#x}")

    # Clear STATUS bit 1 in a cycle with no error
    step(lambda: model.register_write(0x20, 2))
    check("a clear with no error clears STATUS bit 1 and ERROR_INFO",
          model.register_read(0x20) & 2 == 0 and error_info(model) == 0,
          f"STATUS {model.register_read(0x20):#x}, ERROR_INFO {error_info(model):#x}")
    step(lambda: model.accept_command(12, False, 0))
    check("the next error after a clear loads again",
          error_info(model) == info_value(0b001, 12), f"{error_info(model):#x}")

    # Clear everything by the core reset
    step(model.reset)
    check("the core reset clears ERROR_INFO", error_info(model) == 0, f"{error_info(model):#x}")
    check("the valid bit equals STATUS bit 1 after every step", not valid_mismatches,
          ", ".join(valid_mismatches))
    check("an error kind given twice in one cycle is refused",
          expect_exception(ValueError, lambda: model.count_errors([(tm.RAY_ERROR, 1),
                                                                   (tm.RAY_ERROR, 2)])))


def main():
    parser = argparse.ArgumentParser()
    root = os.path.dirname(HERE)
    parser.add_argument("--cases", type=int, default=4000000)
    parser.add_argument("--fma-vectors", default=os.path.join(root, "tests/cases/fma_vectors.hex"))
    parser.add_argument("--transform-vectors",
                        default=os.path.join(root, "tests/cases/transform_vectors.hex"))
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        print("building the library FMA checker")
        binary = build_checker(folder)
        print(f"cross-checking {arguments.cases} random and directed operands")
        cross_check_random(binary, arguments.cases)
        print("checking the committed vectors")
        for test, path in ((cross_check_vectors, arguments.fma_vectors),
                           (cross_check_transform, arguments.transform_vectors)):
            if os.path.exists(path):
                test(binary, path)
            else:
                check(f"vectors {path}", False, "missing")

    for scenario in (scenario_stack, scenario_overflow, scenario_commands, scenario_retire,
                     scenario_invalidate, scenario_error_info):
        print(f"running {scenario.__name__}")
        try:
            scenario()
        except Exception as failure:
            check(scenario.__name__, False, f"raised {failure!r}")

    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
