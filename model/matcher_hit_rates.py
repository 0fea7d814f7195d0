#!/usr/bin/env python3

import sys

import numpy as np

import gen_cases
import rukbat_model as model


def block_means(frame, bands, dx=0, dy=0):
    """Mean of the window at offset (dx, dy) from every 8x8 block, clamped as the matcher clamps it."""
    height = frame.shape[0]
    rows = model.clamp_rows(np.arange(bands * 8), height)
    columns = model.clamp_columns(np.arange(model.WIDTH) + dx)
    window = frame[model.clamp_rows(rows + dy, height)][:, columns]
    return window.reshape(bands, 8, model.BLOCKS_PER_BAND, 8).mean(axis=(1, 3))


def chosen(means_by_offset, dx, dy):
    """Pick, for every block, the entry of means_by_offset at the block's own offset."""
    picked = np.empty(dx.shape)
    for (offset_dx, offset_dy), means in means_by_offset.items():
        here = (dx == offset_dx) & (dy == offset_dy)
        picked[here] = means[here]
    return picked


def main():
    seed = gen_cases.case_seed(gen_cases.case_workload)
    case = gen_cases.case_workload(np.random.default_rng(seed))
    record = case.records
    ambient = record["ambient"]
    flash = record["flash"]
    bands = record["block_class"].shape[0]

    # Vectors of the reference model against the moved offsets
    found_dx, found_dy = case.stream.stripes[0].statistics["vectors"]
    hit = (found_dx == record["block_dx"]) & (found_dy == record["block_dy"])

    # Flash window brightness at the moved offset and at the found vector
    flash_means = {offset: block_means(flash, bands, *offset) for offset in model.OFFSETS}
    moved_mean = chosen(flash_means, record["block_dx"], record["block_dy"])
    found_mean = chosen(flash_means, found_dx, found_dy)
    gain = moved_mean / np.maximum(block_means(ambient, bands), 1.0)
    darker = found_mean < moved_mean

    print(f"Block matcher (plain SAD) against the moved offset: case workload of model/gen_cases.py, "
          f"seed {seed}, {ambient.shape[0]} lines, {hit.size} blocks")
    print(f"{'class':<18} {'blocks':>6} {'found':>6} {'share':>7} {'median gain':>12} {'misses on a darker window':>26}")
    rows = [(name, record["block_class"] == index) for index, name in enumerate(gen_cases.BLOCK_CLASSES)]
    rows.append(("all", np.ones_like(hit)))
    for name, members in rows:
        count = int(members.sum())
        if count == 0:
            print(f"{name:<18} {0:>6} {'-':>6} {'-':>7} {'-':>12} {'-':>26}")
            continue
        found = int((hit & members).sum())
        misses = int((~hit & members).sum())
        darker_text = f"{int((darker & ~hit & members).sum())} of {misses}" if misses else "-"
        print(f"{name:<18} {count:>6} {found:>6} {100 * found / count:>6.1f}% "
              f"{np.median(gain[members]):>12.2f} {darker_text:>26}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
