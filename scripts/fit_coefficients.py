#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

COEF_BITS = 18
COEF_FRAC = 15
ARG_FRAC = 18
SIGMA = 0.6
KERNEL_WIDE = 0.6
KERNEL_NARROW = 0.45
SEGMENTS = 8
SEGMENT_WIDTH = 0.5
WEIGHT_DEGREE = 4
KERNEL_DEGREE = 3
OUTPUT_SHIFT = 12

COEF_MIN = -(1 << (COEF_BITS - 1))
COEF_MAX = (1 << (COEF_BITS - 1)) - 1
LSB = 2.0 ** -COEF_FRAC

# every 18-bit argument h, weight 2**-18
H_CODES = np.arange(-(1 << 17), 1 << 17, dtype=np.int64)
H_REAL = H_CODES / float(1 << ARG_FRAC)


class FitError(Exception):
    pass


# EXACT FUNCTIONS

def weight(offset, fraction):
    d = (offset - 1) - fraction
    return np.exp(-d * d / (2 * SIGMA ** 2))


def weight_derivative(offset, fraction):
    d = (offset - 1) - fraction
    return d / SIGMA ** 2 * np.exp(-d * d / (2 * SIGMA ** 2))


def kernel(s):
    return np.exp(-s / (2 * KERNEL_WIDE ** 2)) - np.exp(-s / (2 * KERNEL_NARROW ** 2))


# FIXED-POINT ARITHMETIC

def rne(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up.astype(np.int64)


def horner(coefficients, h_codes, name):
    """Bit-exact Horner evaluation; raises if a step leaves 18 bits."""
    acc = np.full(h_codes.shape, int(coefficients[-1]), dtype=np.int64)
    for j in range(len(coefficients) - 2, -1, -1):
        acc = rne(acc * h_codes, ARG_FRAC) + int(coefficients[j])
        low, high = int(acc.min()), int(acc.max())
        if low < COEF_MIN or high > COEF_MAX:
            raise FitError(f"{name}: Horner step j={j} reaches [{low}, {high}], outside 18 bits")
    return acc


def check_coefficients(coefficients, name):
    for j, value in enumerate(coefficients):
        if not COEF_MIN <= int(value) <= COEF_MAX:
            raise FitError(f"{name}: coefficient {j} = {int(value)} does not fit 18 bits")


# FIT

def minimax_fit(x, y, degree, iterations=60):
    """Near-minimax polynomial by Lawson's reweighted least squares."""
    basis = np.vander(x, degree + 1, increasing=True)
    weights = np.full(x.shape, 1.0 / x.size)
    best, best_error = None, np.inf
    for _ in range(iterations):
        root = np.sqrt(weights)
        coefficients, *_ = np.linalg.lstsq(basis * root[:, None], y * root, rcond=None)
        error = np.abs(basis @ coefficients - y)
        if error.max() < best_error:
            best, best_error = coefficients, error.max()
        weights = weights * error
        weights = weights / weights.sum()
    return best


def fixed_error(coefficients, target, name):
    check_coefficients(coefficients, name)
    return np.abs(horner(coefficients, H_CODES, name) * LSB - target).max()


def quantise_and_tune(real_coefficients, target, name):
    """Round to Q2.15, then move single coefficients by a few LSBs while the worst error drops."""
    codes = np.array([int(round(c / LSB)) for c in real_coefficients], dtype=np.int64)
    error = fixed_error(codes, target, name)
    improved = True
    while improved:
        improved = False
        for j in range(len(codes)):
            for step in (-2, -1, 1, 2):
                trial = codes.copy()
                trial[j] += step
                try:
                    trial_error = fixed_error(trial, target, name)
                except FitError:
                    continue
                if trial_error < error:
                    codes, error = trial, trial_error
                    improved = True
    return codes, error


def fit_weights():
    fraction = H_REAL + 0.5
    sample = np.linspace(-0.5, 0.5, 4097)
    codes, errors = [], []
    functions = [(f"W{k}", weight, k) for k in range(4)] + [(f"D{k}", weight_derivative, k) for k in range(4)]
    for name, function, offset in functions:
        real = minimax_fit(sample, function(offset, sample + 0.5), WEIGHT_DEGREE)
        polynomial, error = quantise_and_tune(real, function(offset, fraction), name)
        codes.append(polynomial)
        errors.append(error)
    return np.array(codes), errors


def fit_kernel():
    codes, errors = [], []
    sample = np.linspace(-0.5, 0.5, 4097)
    for segment in range(SEGMENTS):
        def argument(t):
            return SEGMENT_WIDTH * (segment + 0.5 + t)
        real = minimax_fit(sample, kernel(argument(sample)), KERNEL_DEGREE)
        polynomial, error = quantise_and_tune(real, kernel(argument(H_REAL)), f"kernel segment {segment}")
        codes.append(polynomial)
        errors.append(error)
    return np.array(codes), errors


# OUTPUT

def sv_array(name, rows, labels):
    width = len(rows[0])
    lines = [f"localparam logic signed [17:0] {name} [{len(rows)}][{width}] = '{{"]
    for index, (row, label) in enumerate(zip(rows, labels)):
        values = ", ".join(f"-18'sd{-int(v)}" if v < 0 else f"18'sd{int(v)}" for v in row)
        comma = "," if index < len(rows) - 1 else ""
        lines.append(f"  '{{{values}}}{comma}  // {label}")
    lines.append("};")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Fit the weight polynomials and the pair kernel in Q2.15.")
    parser.add_argument("--output", default="tests/cases/gse_coefficients.svh")
    parser.add_argument("--shift", type=int, default=OUTPUT_SHIFT)
    arguments = parser.parse_args()

    try:
        weight_codes, weight_errors = fit_weights()
        kernel_codes, kernel_errors = fit_kernel()
    except FitError as error:
        print(f"fit failed: {error}", file=sys.stderr)
        return 1
    if not 0 <= arguments.shift < 32:
        print("fit failed: the output shift must fit 5 bits", file=sys.stderr)
        return 1

    worst_weight = max(weight_errors[:4])
    worst_derivative = max(weight_errors[4:])
    worst_kernel = max(kernel_errors)
    summary = [
        f"worst absolute error, weights W0..W3:      {worst_weight:.3e} ({worst_weight / LSB:.2f} LSB)",
        f"worst absolute error, derivatives D0..D3:  {worst_derivative:.3e} ({worst_derivative / LSB:.2f} LSB)",
        f"worst absolute error, kernel (8 segments): {worst_kernel:.3e} ({worst_kernel / LSB:.2f} LSB)",
    ]
    for name, error in zip([f"W{k}" for k in range(4)] + [f"D{k}" for k in range(4)], weight_errors):
        print(f"{name}: {error:.3e}")
    for segment, error in enumerate(kernel_errors):
        print(f"kernel segment {segment}: {error:.3e}")
    for line in summary:
        print(line)

    lines = [
        "// Generated by scripts/fit_coefficients.py; do not edit.",
        "// Bit-exact Horner evaluation against the exact functions at every 18-bit argument.",
    ]
    lines += [f"// {line}" for line in summary]
    lines += ["", f"localparam int FIT_OUTPUT_SHIFT = {arguments.shift};", ""]
    lines += sv_array("FIT_WEIGHT_COEF", weight_codes, [f"W{k}" for k in range(4)] + [f"D{k}" for k in range(4)])
    lines.append("")
    lines += sv_array("FIT_KERNEL_COEF", kernel_codes, [f"segment {s}" for s in range(SEGMENTS)])
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
