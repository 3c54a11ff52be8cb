#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fit.py : layer capacitance fitted to extracted parasitics
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
KIT = {"Metal2": 0.169121, "Metal3": 0.182832, "Metal4": 0.166454, "Metal5": 0.0857431}


def spef_caps(path):
    names = {}
    caps = {}
    unit = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()
                caps[names.get(key, key)] = float(cap) * unit
            elif re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
    if unit is None or not caps:
        sys.exit(f"{path}: no *C_UNIT or no *D_NET")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lengths")
    parser.add_argument("spef")
    parser.add_argument("--min-length", type=float, default=100.0, help="um")
    args = parser.parse_args()

    caps = spef_caps(args.spef)
    rows, extracted, names = [], [], []
    with open(args.lengths) as lengths:
        for line in lengths:
            fields = line.split()
            name, kind, total = fields[0].replace("\\", ""), fields[1], int(fields[2]) / 1000.0
            if kind == "CLOCK" or total < args.min_length:
                continue
            if name not in caps:
                sys.exit(f"{name}: routed but not in {args.spef}")
            per_layer = dict((item.split("=")[0], int(item.split("=")[1]) / 1000.0) for item in fields[3:])
            rows.append([per_layer.get(layer, 0.0) for layer in LAYERS])
            extracted.append(caps[name])
            names.append((name, total))
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} nets over {args.min_length} um")

    lengths = numpy.array(rows)
    extracted = numpy.array(extracted)
    fitted, *_ = numpy.linalg.lstsq(lengths, extracted, rcond=None)
    kit = lengths @ numpy.array([KIT[layer] for layer in LAYERS])
    ratio = extracted / (lengths @ fitted)
    long_nets = numpy.array([total > 400 for _, total in names])

    print(f"nets over {args.min_length:.0f} um: {len(rows)}, extracted / kit estimate {extracted.sum() / kit.sum():.3f}")
    print("layer   share  kit_fF_um  fitted_fF_um  ratio")
    share = lengths.sum(axis=0) / lengths.sum()
    for layer, part, value in zip(LAYERS, share, fitted):
        print(f"{layer:7} {part:5.3f}  {KIT[layer]:9.4f}  {value:12.4f}  {value / KIT[layer]:5.2f}")
    print(f"mean over all layers: {extracted.sum() / lengths.sum():.4f} fF/um")
    percentiles = numpy.percentile(ratio[long_nets], [50, 90, 99])
    print(f"extracted / fitted on {long_nets.sum()} nets over 400 um: "
          f"median {percentiles[0]:.3f}, 90% {percentiles[1]:.3f}, 99% {percentiles[2]:.3f}")


if __name__ == "__main__":
    main()
