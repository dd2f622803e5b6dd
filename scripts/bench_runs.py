#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_runs.py    Bench runs of a design description and the extra runs
# ----------------------------------------------------------------------------

import argparse
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument('design')
parser.add_argument('extra', nargs='*')
parser.add_argument('--named', action='store_true')
args = parser.parse_args()

runs = json.load(open(args.design))['bench']['plusargs']

# An extra run takes the vectors that the description's runs name, which a revision's patch may change
cases = sorted({match.group(0) for run in runs for match in [re.search(r'\+cases=\S+', run)] if match})
if len(cases) > 1:
    raise SystemExit('bench_runs: the runs name %d sets of vectors' % len(cases))
runs = runs + [' '.join([run] + cases) for run in args.extra]

for run in runs:
    if args.named:
        print(re.sub(r'[ =/]', '_', run.split(' +cases=')[0].replace('+', '')), run)
    else:
        print(run)
