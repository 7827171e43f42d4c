# ============================================================================
# fer_compare.py : frame error rate of the model against floating point
# ============================================================================

import argparse
import sys

import numpy as np

import bg2
import fec_model as fm
import scheduler as sc


def model_decode(code, codeword, maximum_iterations):
    """Decodes on the bit-accurate model; returns (information bits, layers run)."""
    slot = fm.Slot()
    slot.execute(fm.encode(fm.CONFIG, z=code.z, offset=sc.OFFSET, layers=sc.LAYERS))
    for column in range(bg2.COLUMNS):
        slot.loads.append(codeword.llr[column])
        slot.execute(fm.encode(fm.VLOAD, address=column))
    rotation = [0] * bg2.COLUMNS
    for position in range(maximum_iterations * sc.LAYERS):
        row = sc.LAYER_ORDER[position % sc.LAYERS]
        entries = code.rows[row]
        for index, (column, shift) in enumerate(entries):
            slot.execute(fm.encode(
                fm.UPDATE, address=column, shift=(shift - rotation[column]) % code.z, entry=row,
                column=index, first=int(index == 0), last=int(index == len(entries) - 1),
                init=int(position < sc.LAYERS)))
            rotation[column] = shift
        if slot.done[0]:
            break
    for column in range(bg2.INFORMATION_COLUMNS):
        slot.execute(fm.encode(fm.VSTORE, address=column, shift=(-rotation[column]) % code.z))
    bits = np.array([(word[:code.z] < 0).astype(np.uint8) for word in slot.stores])
    return bits, position + 1


def float_decode(code, llr, offset, maximum_iterations):
    """Layered offset min-sum in floating point, stopped when every check holds."""
    posterior = llr.astype(float).copy()
    messages = {}
    for _ in range(maximum_iterations):
        for row in sc.LAYER_ORDER:
            entries = code.rows[row]
            q = np.array([np.roll(posterior[column], -shift) - messages.get((row, column), 0.0)
                          for column, shift in entries])
            magnitude = np.abs(q)
            order = np.argsort(magnitude, axis=0)
            smallest = np.take_along_axis(magnitude, order[:1], axis=0)[0]
            second = np.take_along_axis(magnitude, order[1:2], axis=0)[0]
            sign = np.where(q < 0, -1.0, 1.0)
            product = np.prod(sign, axis=0)
            for index, (column, shift) in enumerate(entries):
                magnitude_other = np.where(order[0] == index, second, smallest)
                message = product * sign[index] * np.maximum(magnitude_other - offset, 0.0)
                messages[(row, column)] = message
                posterior[column] = np.roll(q[index] + message, shift)
        hard = (posterior < 0).astype(np.uint8)
        if code.valid(hard):
            break
    return (posterior[:bg2.INFORMATION_COLUMNS] < 0).astype(np.uint8)


def main():
    parser = argparse.ArgumentParser(description="frame error rate, model against floating point")
    parser.add_argument("--frames", type=int, default=300)
    parser.add_argument("--ebn0", type=float, nargs="+", default=[0.5, 0.75])
    parser.add_argument("--iterations", type=int, default=sc.MAXIMUM_ITERATIONS)
    parser.add_argument("--seed", type=int, default=5)
    arguments = parser.parse_args()

    code = sc.Code(64)
    offset = sc.OFFSET / sc.LLR_SCALE
    print(f"Z = 64, {arguments.frames} frames a point, at most {arguments.iterations} iterations, "
          f"offset {sc.OFFSET} LSB = {offset} in LLR units")
    print(f"{'Eb/N0 dB':>9} {'model FER':>10} {'float FER':>10} {'model layers':>13}")
    for ebn0_db in arguments.ebn0:
        rng = np.random.default_rng(arguments.seed)
        model_errors = float_errors = layers = 0
        for _ in range(arguments.frames):
            codeword = sc.random_codeword(code, ebn0_db, rng)
            information = codeword.bits[:bg2.INFORMATION_COLUMNS]
            bits, run = model_decode(code, codeword, arguments.iterations)
            model_errors += bool(np.any(bits != information))
            layers += run
            result = float_decode(code, codeword.llr_real, offset, arguments.iterations)
            float_errors += bool(np.any(result != information))
        print(f"{ebn0_db:9.2f} {model_errors / arguments.frames:10.4f} "
              f"{float_errors / arguments.frames:10.4f} {layers / arguments.frames:13.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
