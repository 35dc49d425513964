#!/usr/bin/env bash
# ============================================================================
# regenerate.sh    Rebuilds the generated search cases and pairs
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/cases}

cmake -S "$root/model" -B "$build" > /dev/null
cmake --build "$build" -j2 --target alz alz_gen alz_model > /dev/null
gen="$build/alz_gen"
model="$build/alz_model"

cd "$here"
rm -f ./*.case ./*.pairs ./*.truth ./*.chunk

# ----------------------------------------------------------------------------
# Ordinary searches
# ----------------------------------------------------------------------------
"$gen" --out basic --seed 1 --database 16384 --query 200 --query 450 --query 700 \
    --coverage 5 --divergence 5 --homology 30:200

"$gen" --out midpoint --seed 2 --database 8192 --queries 2:400 --at-midpoint 4 \
    --divergence 3 --homology 60:300 --coverage 1

"$gen" --out chunk_end --seed 3 --database 24576 --chunk-max 8192 --queries 2:300 \
    --at-chunk-ends --at-chunk-overlap 1 --at-piece-overlap 2 --coverage 2 --divergence 4

# ----------------------------------------------------------------------------
# Low complexity
# ----------------------------------------------------------------------------
"$gen" --out polya_t1 --seed 4 --database 8192 --queries 32:256 --query-repeat A:40:1 \
    --db-repeat A:1000:1 --db-repeat AC:200:2 --threshold 1 --coverage 1

"$gen" --out polya_t8 --seed 4 --database 8192 --queries 32:256 --query-repeat A:40:1 \
    --db-repeat A:1000:1 --db-repeat AC:200:2 --threshold 8 --coverage 1

# ----------------------------------------------------------------------------
# Variant batches
# ----------------------------------------------------------------------------
"$gen" --out variants3 --seed 5 --database 16384 --variants 3:600:99 --coverage 5 \
    --divergence 1 --homology 100:600

# Variants at store offsets 768 and 1,792 put their seeds on diagonals exactly
# 1,024 apart.
"$gen" --out dr5_variants --seed 6 --database 32768 --variants 2:512:99@768,1792 \
    --coverage 5 --divergence 1 --homology 200:512

# ----------------------------------------------------------------------------
# Extensions throughout
# ----------------------------------------------------------------------------
# Short poly-A runs in the database and the queries keep several extension
# units busy at every point of the pass, beside 26 reported pairs.
"$gen" --out ext_dense --seed 31 --database 32768 --queries 6:300 --coverage 5 \
    --divergence 2 --homology 30:80 --db-repeat A:24:4 --query-repeat A:16:1

# ----------------------------------------------------------------------------
# Midpoint homology
# ----------------------------------------------------------------------------
# 12 exact bases at mid - 78, a weak stretch of net -14 whose prefix sums seen
# from mid never exceed 0, then 200 bases at 99 % from mid.
"$gen" --out dr7_midpoint --seed 7 --database 4096 --query 300 \
    --reward 1 --penalty 3 --xdrop 30 --threshold 2 --window 64 \
    --plant 0:0:12:0@mid-78 --plant 0:12:2:mXM@mid-66 --plant 0:14:44:mMMMX@mid-64 \
    --plant 0:58:20:mMMMXX@mid-20 --plant 0:78:200:1@mid --plant 0:278:12:mX@mid+200

# ----------------------------------------------------------------------------
# Coverage hull
# ----------------------------------------------------------------------------
# Slot 0 holds query bases 0-255 and slot 1 bases 192-447. On diagonal 1000
# slot 1 extends q = 246 first, and slot 0 releases q = 160 late, below it.
"$gen" --out hull --seed 8 --database 4096 --query 448 --threshold 2 --window 100 \
    --report-min 11 --slot 0:0:256 --slot 0:192:256 \
    --plant 0:0:448:mX@1000 --plant 0:160:11:0@1160 --plant 0:246:11:0@1246 \
    --plant 0:400:11:0@1200 --plant 0:20:11:0@1257

# ----------------------------------------------------------------------------
# Largest guard
# ----------------------------------------------------------------------------
# One query fills the store and W = 255, so G = 8,192 + 255 + 10 = 8,457.
tiles=()
for offset in $(seq 0 256 7936); do
    tiles+=(--slot "0:$offset:256")
done
"$gen" --out guard_max --seed 9 --database 32768 --query 8192 --window 255 --threshold 2 \
    "${tiles[@]}" --plant 0:1000:6000:1@mid-3000 --coverage 2 --divergence 3 \
    --homology 200:2000

# ----------------------------------------------------------------------------
# Hull across two queries on one diagonal
# ----------------------------------------------------------------------------
python3 cross_query.py

# ----------------------------------------------------------------------------
# Pass frozen early, while the dispatcher clears its table
# ----------------------------------------------------------------------------
python3 frozen_lanes.py

# ----------------------------------------------------------------------------
# Slot whose hash selects all fail, and results back to back
# ----------------------------------------------------------------------------
c++ -O2 -std=c++17 -I"$root/model/include" hash_fail.cpp "$build/libalz.a" -o "$build/hash_fail"
"$build/hash_fail" hull.case hash_fail
bash dense_results.sh "$build"

# ----------------------------------------------------------------------------
# Expected pairs
# ----------------------------------------------------------------------------
for case in *.case; do
    name=${case%.case}
    {
        echo "# Generated by alz_model, do not edit. Command:"
        echo "# alz_model run $case"
        "$model" run "$case"
    } > "$name.pairs"
done
