#!/usr/bin/env bash
# ============================================================================
# dense_results.sh    Generates the dense_results case and its pairs
# ============================================================================
# Usage: dense_results.sh MODEL_BUILD, a folder holding alz_gen and alz_model
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
tools=$1

cd "$here"
"$tools/alz_gen" --out dense_results --seed 51 --database 32768 --queries 8:500 --homology 40:60 \
    --divergence 0 --cluster 0:16384
"$tools/alz_model" run dense_results.case -o dense_results.pairs

