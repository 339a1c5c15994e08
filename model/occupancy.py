import random

from scc_model import RuleTable

SEED = 7
RULE_SETS = 2000
LOADS = (128, 192, 256)


def hashed_indices(rule):
    return rule >> 8, rule & 0xFF


def failures(generator):
    table = RuleTable(hashed_indices)
    failed = 0
    counts = {}
    for number in range(1, max(LOADS) + 1):
        # a rule is its 16-bit hash, uniform for arbitrary keys
        if table.insert(generator.getrandbits(16)) is None:
            failed += 1
        if number in LOADS:
            counts[number] = failed
    return counts


def main():
    generator = random.Random(SEED)
    totals = dict.fromkeys(LOADS, 0)
    for _ in range(RULE_SETS):
        for load, failed in failures(generator).items():
            totals[load] += failed

    print(f"insert procedure, {RULE_SETS} random rule sets, seed {SEED}")
    for load in LOADS:
        print(f"{load} rules ({load / 512:.1%} of slots): "
              f"{totals[load] / RULE_SETS:.2f} failed inserts per slice")


if __name__ == "__main__":
    main()
