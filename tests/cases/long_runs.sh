#!/usr/bin/env bash
# ============================================================================
# long_runs.sh    Cases of the full-length top-level runs
# ============================================================================
# long_runs.sh RUN BASES OUT_DIR MODEL_BUILD_DIR
#
# The cases are generated into OUT_DIR with their pairs and are never
# committed, because a full chunk is 32 MB packed.
set -euo pipefail

run=$1
bases=$2
out=$3
gen="$4/alz_gen"
model="$4/alz_model"

lane=$((bases / 2))

# Densest load over a tenth of the chunk, a quarter into each lane's scan. At
# least 300,000 bases per lane, or 3 ms, so that a shortened run still fills
# the retention buffer past the 2 ms acknowledgement bound.
cluster=$((bases / 20))
if [ "$cluster" -lt 300000 ]; then
    cluster=300000
fi
if [ $((lane / 4 + cluster)) -gt "$lane" ]; then
    echo "long_runs.sh: $bases bases leave no room for a cluster of $cluster per lane" >&2
    exit 2
fi

rm -rf "$out"
mkdir -p "$out"
cd "$out"

case $run in
    rate)
        "$gen" --out rate --seed 22 --database "$bases" --queries 12:400 --coverage 2 \
            --divergence 3 --homology 100:400 --packed
        cases=rate ;;
    clustered|clustered-slow)
        "$gen" --out clustered --seed 23 --database "$bases" --queries 12:400 --coverage 2 \
            --divergence 3 --homology 100:100 --cluster $((lane / 4)):$cluster --packed
        cases=clustered ;;
    heavy)
        "$gen" --out heavy --seed 24 --database "$bases" --queries 12:400 --coverage 5 \
            --divergence 3 --homology 100:400 --packed
        cases=heavy ;;
    homology-2k)
        "$gen" --out homology_2k --seed 25 --database "$bases" --queries 2:2048 --coverage 2 \
            --divergence 5 --homology 2048:2048 --packed
        cases=homology_2k ;;
    homology-8k)
        # An 8,192-base query needs 56 pieces, so two batches. The run takes the
        # first, whose 32 slots seed the first 4,728 bases of each homology.
        "$gen" --out homology_8k --seed 26 --database "$bases" --queries 1:8192 --coverage 2 \
            --divergence 5 --homology 8192:8192 --packed
        cases="homology_8k.c0.b0 homology_8k.c0.b1" ;;
    *)
        echo "long_runs.sh: no run $run" >&2
        exit 2 ;;
esac

for name in $cases; do
    "$model" run "$name.case" -o "$name.pairs"
done
