#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vrf_bist.py  BIST pattern, signature and polynomial check
# ----------------------------------------------------------------------------

import argparse
import sys

WIDTH = 64
MASK  = (1 << WIDTH) - 1
WORDS = 64

# x^64 + x^4 + x^3 + x + 1, bit i is the coefficient of x^i
POLYNOMIAL = (1 << 64) | (1 << 4) | (1 << 3) | (1 << 1) | 1
SEED       = 0x0123_4567_89AB_CDEF

# 2^64 - 1 = 3 * 5 * 17 * 257 * 641 * 65537 * 6700417
ORDER_FACTORS = (3, 5, 17, 257, 641, 65537, 6700417)


# ----------------------------------------------------------------------------
# LFSR and MISR
# ----------------------------------------------------------------------------

def feedback(state):
    return ((state >> 63) ^ (state >> 3) ^ (state >> 2) ^ state) & 1


def lfsr_step(state):
    return ((state << 1) & MASK) | feedback(state)


# The MISR is type 2 (internal XOR) on the same polynomial. A type-1 MISR would
# share the pattern's update matrix, and 64 good words would then cancel to zero
# whatever the seed, so a wrong seed would pass.
MISR_TAPS = POLYNOMIAL & MASK


def misr_step(signature, data):
    shifted = (signature << 1) & MASK
    if signature >> 63:
        shifted ^= MISR_TAPS
    return shifted ^ data


def pattern(seed=SEED, words=WORDS):
    state = seed
    result = []
    for _ in range(words):
        result.append(state)
        state = lfsr_step(state)
    return result


# ----------------------------------------------------------------------------
# One BIST run on one macro
# ----------------------------------------------------------------------------

class Memory:

    def __init__(self, stuck=None):
        self.words = [0] * WORDS
        self.stuck = stuck

    def write(self, address, data):
        self.words[address] = data

    def read(self, address):
        data = self.words[address]
        if self.stuck is not None:
            stuck_address, bit, value = self.stuck
            if address == stuck_address:
                data = (data | (1 << bit)) if value else (data & ~(1 << bit))
        return data


def run_bist(memory):
    true_words = pattern()
    signature = 0

    for address in range(WORDS):
        memory.write(address, true_words[address])
    for address in range(WORDS):
        signature = misr_step(signature, memory.read(address))

    # Second pass reloads the seed and writes the complement
    for address in range(WORDS):
        memory.write(address, ~true_words[address] & MASK)
    for address in range(WORDS):
        signature = misr_step(signature, memory.read(address))

    return signature


def golden_signature():
    return run_bist(Memory())


# ----------------------------------------------------------------------------
# Stuck-at cells
# ----------------------------------------------------------------------------

def stuck_at_pass(address, bit, value):
    true_bit = (pattern()[address] >> bit) & 1
    return 0 if true_bit != value else 1


def stuck_at_sweep():
    golden = golden_signature()
    missed = []
    seen_by_pass = [0, 0]
    for address in range(WORDS):
        for bit in range(WIDTH):
            for value in (0, 1):
                if run_bist(Memory((address, bit, value))) == golden:
                    missed.append((address, bit, value))
                else:
                    seen_by_pass[stuck_at_pass(address, bit, value)] += 1
    return missed, seen_by_pass


# ----------------------------------------------------------------------------
# Polynomial arithmetic over GF(2)
# ----------------------------------------------------------------------------

def poly_mulmod(left, right, modulus):
    degree = modulus.bit_length() - 1
    product = 0
    while right:
        if right & 1:
            product ^= left
        right >>= 1
        left <<= 1
        if (left >> degree) & 1:
            left ^= modulus
    return product


def poly_powmod(base, exponent, modulus):
    result = 1
    while exponent:
        if exponent & 1:
            result = poly_mulmod(result, base, modulus)
        base = poly_mulmod(base, base, modulus)
        exponent >>= 1
    return result


def is_primitive(modulus, factors=ORDER_FACTORS):
    degree = modulus.bit_length() - 1
    order = (1 << degree) - 1
    product = 1
    for factor in factors:
        product *= factor
    if product != order or not modulus & 1:
        return False
    if poly_powmod(0b10, order, modulus) != 1:
        return False
    return all(poly_powmod(0b10, order // factor, modulus) != 1 for factor in factors)


def reciprocal(modulus):
    degree = modulus.bit_length() - 1
    return int(format(modulus, f"0{degree + 1}b")[::-1], 2)


# ----------------------------------------------------------------------------
# Period of the LFSR state update
# ----------------------------------------------------------------------------

def matrix_apply(columns, vector):
    result = 0
    bit = 0
    while vector:
        if vector & 1:
            result ^= columns[bit]
        vector >>= 1
        bit += 1
    return result


def matrix_multiply(left, right):
    return [matrix_apply(left, column) for column in right]


def matrix_power(columns, exponent):
    result = [1 << bit for bit in range(WIDTH)]
    while exponent:
        if exponent & 1:
            result = matrix_multiply(columns, result)
        columns = matrix_multiply(columns, columns)
        exponent >>= 1
    return result


def lfsr_period_is_maximal(step=lfsr_step):
    columns = [step(1 << bit) for bit in range(WIDTH)]
    identity = [1 << bit for bit in range(WIDTH)]
    order = MASK
    if matrix_power(columns, order) != identity:
        return False
    return all(matrix_power(columns, order // factor) != identity for factor in ORDER_FACTORS)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--poly", type=lambda text: int(text, 0), default=POLYNOMIAL,
                        help="polynomial to check, bit i = coefficient of x^i")
    parser.add_argument("--stuck-at", action="store_true",
                        help="inject every single stuck-at cell")
    arguments = parser.parse_args()

    failures = 0

    primitive = is_primitive(arguments.poly)
    print(f"polynomial      0x{arguments.poly:x}  primitive {'yes' if primitive else 'NO'}")
    failures += not primitive

    if arguments.poly == POLYNOMIAL:
        maximal = lfsr_period_is_maximal()
        print(f"lfsr period     {'2^64-1' if maximal else 'NOT MAXIMAL'}")
        failures += not maximal
        print(f"golden          64'h{golden_signature():016x}")

    if arguments.stuck_at:
        missed, seen_by_pass = stuck_at_sweep()
        print(f"stuck-at cells  {WORDS * WIDTH * 2} injected, {len(missed)} missed, "
              f"{seen_by_pass[0]} first seen in R0, {seen_by_pass[1]} in R1")
        failures += len(missed) > 0

    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
