/* Independent FMA for the model cross-check */

#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

/*
 * The contract's FMA is built here around glibc's fmaf, which is correctly
 * rounded to nearest even but keeps gradual underflow. Inputs are flushed and
 * NaNs made canonical around it. The output rule needs care: glibc rounds a
 * tiny result on the subnormal grid, while the contract rounds it to 24 bits
 * with an unbounded exponent and flushes it when that is below 2^-126. The
 * two differ below 2^-126 and also at 2^-126 itself, which glibc reaches by a
 * tie from 2^-126 - 2^-150, a value the unbounded rounding keeps and so
 * flushes. So for any result of 2^-126 or less the sum is taken again with one product operand and
 * the addend scaled by 2^64, which is exact and brings every tiny result that
 * matters into the normal range. If that result reaches 2^-62, the unbounded
 * rounding reached 2^-126 and the answer is the smallest normal with its sign.
 * Otherwise it is zero with the sign of the scaled result, which is the sign of
 * the exact sum, or the IEEE sign of an exact zero. The rescale is skipped
 * when an operand is 2^60 or larger in magnitude: a nonzero sum below 2^-126
 * is then impossible, so the first result is an exact zero.
 */

static uint32_t bits_of(float value)
{
    uint32_t bits;
    memcpy(&bits, &value, 4);
    return bits;
}

static float float_of(uint32_t bits)
{
    float value;
    memcpy(&value, &bits, 4);
    return value;
}

static uint32_t flush(uint32_t bits)
{
    if ((bits & 0x7F800000u) == 0)
        return bits & 0x80000000u;
    return bits;
}

static int nan_bits(uint32_t bits)
{
    return (bits & 0x7F800000u) == 0x7F800000u && (bits & 0x007FFFFFu) != 0;
}

/* Keep the compiler from folding or contracting the library call */
static float (*volatile library_fma)(float, float, float) = fmaf;

uint32_t contract_fma(uint32_t a, uint32_t b, uint32_t c)
{
    a = flush(a);
    b = flush(b);
    c = flush(c);
    if (nan_bits(a) || nan_bits(b) || nan_bits(c))
        return 0x7FC00000u;

    float fa = float_of(a), fb = float_of(b), fc = float_of(c);
    float result = library_fma(fa, fb, fc);
    uint32_t bits = bits_of(result);
    if (nan_bits(bits))
        return 0x7FC00000u;
    if ((bits & 0x7FFFFFFFu) > 0x00800000u)
        return bits;

    /* Redo a tiny or zero result with an unbounded exponent */
    const float limit = 0x1p60f;
    if (fabsf(fc) >= limit || (fabsf(fa) >= limit && fabsf(fb) >= limit))
        return bits;
    float scaled;
    if (fabsf(fa) <= fabsf(fb))
        scaled = library_fma(fa * 0x1p64f, fb, fc * 0x1p64f);
    else
        scaled = library_fma(fa, fb * 0x1p64f, fc * 0x1p64f);
    uint32_t sign = bits_of(scaled) & 0x80000000u;
    if (fabsf(scaled) >= 0x1p-62f)
        return sign | 0x00800000u;
    return sign;
}

/* Operand generator */
static uint64_t state = 0x9E3779B97F4A7C15ull;

static uint32_t next_random(void)
{
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return (uint32_t)(state >> 16);
}

static uint32_t with_exponent(uint32_t field)
{
    uint32_t sign = next_random() & 0x80000000u;
    return sign | (field & 0xFFu) << 23 | (next_random() & 0x007FFFFFu);
}

static uint32_t in_range(int low, int high)
{
    return with_exponent(low + next_random() % (uint32_t)(high - low + 1));
}

static const uint32_t specials[] = {
    0x00000000u, 0x80000000u, 0x3F800000u, 0xBF800000u, 0x7F800000u, 0xFF800000u,
    0x7FC00000u, 0xFFC00001u, 0x7F800001u, 0x00000001u, 0x80000001u, 0x007FFFFFu,
    0x807FFFFFu, 0x00800000u, 0x80800000u, 0x7F7FFFFFu, 0xFF7FFFFFu, 0x00800001u,
    0x3F000000u, 0x40000000u, 0x34000000u, 0x33800000u,
};

static uint32_t special_or_random(void)
{
    uint32_t pick = next_random() % 32;
    if (pick < sizeof specials / sizeof specials[0])
        return specials[pick];
    return next_random();
}

static void operands(int kind, uint32_t *a, uint32_t *b, uint32_t *c)
{
    switch (kind) {
    case 0:
        *a = next_random();
        *b = next_random();
        *c = next_random();
        break;
    case 1:
        *a = in_range(100, 154);
        *b = in_range(100, 154);
        *c = in_range(90, 164);
        break;
    case 2: {
        /* c near the negated product, so the sum cancels */
        *a = in_range(1, 254);
        *b = in_range(127 - 60, 127 + 60);
        float product = float_of(*a) * float_of(*b);
        uint32_t near = bits_of(-product) + (next_random() % 9) - 4;
        *c = flush(near);
        break;
    }
    case 3: {
        /* products near the bottom of the normal range */
        int exponent_a = 1 + next_random() % 126;
        int target = -2 + (int)(next_random() % 30);
        *a = with_exponent(exponent_a);
        *b = with_exponent(target - exponent_a + 127);
        if (target - exponent_a + 127 < 1)
            *b = in_range(1, 10);
        uint32_t choice = next_random() % 3;
        if (choice == 0)
            *c = next_random() & 0x80000000u;
        else if (choice == 1)
            *c = in_range(1, 30);
        else {
            float product = float_of(*a) * float_of(*b);
            *c = flush(bits_of(-product) + (next_random() % 5) - 2);
        }
        break;
    }
    case 4:
        /* products near the top of the range */
        *a = in_range(190, 254);
        *b = in_range(254 + 127 - (((*a >> 23) & 0xFF)) - 2, 254);
        *c = (next_random() & 1) ? in_range(240, 254) : next_random();
        break;
    case 5:
        *a = special_or_random();
        *b = special_or_random();
        *c = special_or_random();
        break;
    case 6:
        *a = in_range(0, 255);
        *b = in_range(0, 255);
        *c = 0x80000000u;
        break;
    default:
        /* Exact products at the smallest-normal boundary */
        *a = with_exponent(127 - 63 + next_random() % 3);
        *b = with_exponent(127 - 63 + next_random() % 3);
        *c = (next_random() & 1) ? (next_random() & 0x80000000u) : in_range(0, 2);
        break;
    }
}

int main(int argc, char **argv)
{
    long count = argc > 1 ? atol(argv[1]) : 1000000;
    if (argc > 2)
        state ^= strtoull(argv[2], 0, 0) * 0x2545F4914F6CDD1Dull;

    /* Read operands from stdin in file mode */
    if (argc > 3 && strcmp(argv[3], "stdin") == 0) {
        uint32_t a, b, c;
        while (scanf("%x %x %x", &a, &b, &c) == 3)
            printf("%08x %08x %08x %08x\n", a, b, c, contract_fma(a, b, c));
        return 0;
    }

    /* Write binary records a, b, c, result */
    for (long i = 0; i < count; i++) {
        uint32_t record[4];
        operands((int)(i % 8), &record[0], &record[1], &record[2]);
        record[3] = contract_fma(record[0], record[1], record[2]);
        fwrite(record, 4, 4, stdout);
    }
    return 0;
}
