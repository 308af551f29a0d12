#!/usr/bin/env bash
# Patched copy of the RTL and bench for release 1.1, with its design file
# Usage: eco/apply.sh OUT_DIR RTL_PATCH [TB_PATCH]
# Runs at commit 4378df4, whose rtl/ and tb/ are those of release 1.0.
set -euo pipefail
cd "$(dirname "$0")/.."

out=$1
rtl_patch=$2
tb_patch=${3:-}

rm -rf "$out/rtl" "$out/tb" "$out/design.json"
mkdir -p "$out"
cp -r rtl tb "$out/"

patch -p1 --no-backup-if-mismatch -s -d "$out" < "$rtl_patch"
if [ -n "$tb_patch" ]; then
    patch -p1 --no-backup-if-mismatch -s -d "$out" < "$tb_patch"
fi
if find "$out" -name '*.rej' | grep -q .; then
    echo "eco/apply.sh: a patch left rejects in $out"
    exit 1
fi

# The design file names the copies. Macro models stay those of rtl/models.
python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1]
design = json.load(open("design.json"))
def moved(path):
    if path.startswith(("rtl/", "tb/")) and not path.startswith("rtl/models/"):
        return f"{out}/{path}"
    return path
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
# The steps that the bench patch adds lengthen the twelve runs by about 2 s.
design["bench"]["seconds"] = 12
json.dump(design, open(f"{out}/design.json", "w"), indent=2)
PY
