#!/bin/bash
# k-induction proofs that no legal sequence fills the witness skid entries,
# and that the buffer without them answers every such sequence alike
set -e
here=$(cd "$(dirname "$0")" && pwd)
work=${FORMAL_WORK:-$here/../../../build/formal/witness_skid}
rm -rf "$work"
mkdir -p "$work"
cp "$here"/*.sby "$here"/*.sv "$work"/
rtl=${WITNESS_RTL:-$here/../../../rtl/skarn_witness_buffer.sv}
sed "s/^module skarn_witness_buffer (/module skarn_witness_buffer_new (/" "$rtl" > "$work/witness_new.sv"
grep -q '^module skarn_witness_buffer_new (' "$work/witness_new.sv"
cd "$work"
# sby resolves [files] from the .sby file's folder
for file in *.sby; do
  sed -i "s|^\.\./\.\./|$here/../../|" "$file"
done
status=0
for task in skid.sby equiv.sby; do
  sby -f "$task" > "${task%.sby}.log" 2>&1 || status=1
  grep -E 'DONE \((PASS|FAIL|ERROR|UNKNOWN|TIMEOUT)' "${task%.sby}.log" || { echo "$task: no verdict"; status=1; }
done
# cover, induction and the equivalence each end in a pass
if [ $status -eq 0 ] && [ "$(cat skid.log equiv.log | grep -c 'DONE (PASS')" -eq 3 ]; then
  echo "WITNESS SKID PROOF PASS"
else
  echo "WITNESS SKID PROOF FAIL"
  exit 1
fi
