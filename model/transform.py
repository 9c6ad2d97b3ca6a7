# Instance transform and object-space record

from fp32 import fma, NEGATIVE_ZERO

MASK32 = 0xFFFFFFFF


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def matrix_of(instance_record):
    # m[r][c] at [(4*r + c)*32 +: 32]
    return [[field(instance_record, (4 * row + column) * 32, 32) for column in range(4)]
            for row in range(3)]


def transform(matrix, origin, direction):
    origin_out = []
    direction_out = []
    for row in matrix:
        value = fma(row[0], origin[0], row[3])
        value = fma(row[1], origin[1], value)
        origin_out.append(fma(row[2], origin[2], value))

        # Start the direction chain from -0 so that a -0 product keeps its sign
        value = fma(row[0], direction[0], NEGATIVE_ZERO)
        value = fma(row[1], direction[1], value)
        direction_out.append(fma(row[2], direction[2], value))
    return origin_out, direction_out


def unpack_ray(ray_record):
    return {
        "origin": [field(ray_record, 32 * i, 32) for i in range(3)],
        "direction": [field(ray_record, 96 + 32 * i, 32) for i in range(3)],
        "tmin": field(ray_record, 192, 32),
        "tmax": field(ray_record, 224, 32),
        "ray_id": field(ray_record, 256, 6),
        "mask": field(ray_record, 262, 8),
        "flags": field(ray_record, 270, 2),
    }


def pack_ray(origin, direction, tmin, tmax, ray_id, mask, flags):
    record = 0
    for i in range(3):
        record |= (origin[i] & MASK32) << (32 * i)
        record |= (direction[i] & MASK32) << (96 + 32 * i)
    record |= (tmin & MASK32) << 192
    record |= (tmax & MASK32) << 224
    record |= (ray_id & 0x3F) << 256
    record |= (mask & 0xFF) << 262
    record |= (flags & 0x3) << 270
    return record


def unpack_instance(instance_record):
    return {
        "matrix": matrix_of(instance_record),
        "blas_root": field(instance_record, 384, 64),
        "mask": field(instance_record, 448, 8),
        "instance_id": field(instance_record, 456, 32),
    }


def pack_instance(matrix, blas_root, mask, instance_id, reserved=0):
    record = 0
    for row in range(3):
        for column in range(4):
            record |= (matrix[row][column] & MASK32) << ((4 * row + column) * 32)
    record |= (blas_root & ((1 << 64) - 1)) << 384
    record |= (mask & 0xFF) << 448
    record |= (instance_id & MASK32) << 456
    record |= (reserved & 0xFFFFFF) << 488
    return record


def object_record(instance_record, ray_record):
    # Assemble the 360-bit record sent east
    ray = unpack_ray(ray_record)
    instance = unpack_instance(instance_record)
    origin, direction = transform(instance["matrix"], ray["origin"], ray["direction"])
    record = 0
    for i in range(3):
        record |= origin[i] << (32 * i)
        record |= direction[i] << (96 + 32 * i)
    record |= ray["tmin"] << 192
    record |= ray["tmax"] << 224
    record |= instance["blas_root"] << 256
    record |= instance["instance_id"] << 320
    record |= ray["ray_id"] << 352
    record |= ray["flags"] << 358
    return record


def culled(instance_record, ray_record):
    return (unpack_ray(ray_record)["mask"] & unpack_instance(instance_record)["mask"]) == 0
