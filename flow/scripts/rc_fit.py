import csv
import sys


def load(prefix):
    nets = {}
    with open(prefix + ".nets.tsv") as handle:
        for row in csv.reader(handle, delimiter="\t"):
            nets[row[0]] = {"type": row[1], "fanout": int(row[2]), "hpwl": float(row[3]),
                            "wire": float(row[4]), "pins": float(row[5])}
    slack = {}
    with open(prefix + ".slack.tsv") as handle:
        for row in csv.reader(handle, delimiter="\t"):
            slack[row[0]] = float(row[1])
    return nets, slack


reference, reference_slack = load(sys.argv[1])
for prefix in sys.argv[2:]:
    nets, slack = load(prefix)
    print(prefix)
    for kind in ("SIGNAL", "CLOCK"):
        names = [name for name in reference if reference[name]["type"] == kind and name in nets]
        if not names:
            sys.exit(f"no {kind} nets in common with {prefix}")
        extracted = sum(reference[name]["wire"] for name in names)
        estimated = sum(nets[name]["wire"] for name in names)
        hpwl = sum(reference[name]["hpwl"] for name in names)
        print(f"  {kind:6s} {len(names):5d} nets  extracted {extracted / hpwl:.4f} fF/um  "
              f"estimated {estimated / hpwl:.4f} fF/um of half perimeter  ratio {extracted / estimated:.3f}")
        for low, high in ((0, 20), (20, 100), (100, 400), (400, 1e9)):
            band = [name for name in names if low <= reference[name]["hpwl"] < high]
            if band:
                ratio = sum(reference[n]["wire"] for n in band) / max(1e-9, sum(nets[n]["wire"] for n in band))
                print(f"      half perimeter {low:>4.0f} to {high:>5.0f} um: {len(band):5d} nets, ratio {ratio:.3f}")
    errors = []
    for name, value in reference_slack.items():
        if name not in slack:
            sys.exit(f"endpoint {name} missing from {prefix}")
        errors.append(slack[name] - value)
    print(f"  slack on {len(errors)} endpoints: estimate minus extraction {min(errors):+.3f} to {max(errors):+.3f} ns, "
          f"mean {sum(errors) / len(errors):+.3f} ns")
