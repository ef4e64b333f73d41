#!/bin/bash
# Drain selector equivalence for the grade patch

set -u -o pipefail

name=grade_drain_equiv
patch_file=${1:-eco/grade_8533_rtl.patch}
work=${GRADE_DRAIN_EQUIV_WORK:-build/grade_drain_equiv}
assume=${GRADE_DRAIN_EQUIV_ASSUME:-1}
start=$SECONDS

say() {
  echo "$name: $*"
}

fail() {
  echo "$name: FAIL $*"
  exit 1
}

# print the first yosys error of a log
log_error() {
  grep -m1 '^ERROR' "$1" || tail -n 3 "$1"
}

# check tools and inputs
case $assume in
  0|1) ;;
  *) fail "GRADE_DRAIN_EQUIV_ASSUME must be 0 or 1, not '$assume'" ;;
esac
for tool in yosys patch; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
for file in rtl/biu_pkg.sv rtl/biu_drain.sv "$patch_file"; do
  [ -f "$file" ] || fail "no file $file (run from the repository root)"
done
patch_path=$(cd "$(dirname "$patch_file")" && pwd)/$(basename "$patch_file")
entries=$(sed -n 's/^ *localparam int ENTRIES = \([0-9][0-9]*\);.*/\1/p' rtl/biu_pkg.sv)
[ -n "$entries" ] || fail "cannot read ENTRIES from rtl/biu_pkg.sv"
all_ready="$entries'b$(printf '1%.0s' $(seq "$entries"))"

# copy the sources
say "scratch folder $work"
mkdir -p "$work" || fail "cannot make $work"
rm -rf "$work/gold" "$work/gate"
rm -f "$work/patch.log" "$work/build.log" "$work/witness.log" "$work/prove.log" "$work/miter.il"
mkdir -p "$work/gold/rtl" "$work/gate/rtl"
cp rtl/biu_pkg.sv "$work/" || fail "cannot copy rtl/biu_pkg.sv"
cp rtl/biu_drain.sv "$work/gold/rtl/" || fail "cannot copy rtl/biu_drain.sv"
cp rtl/biu_drain.sv "$work/gate/rtl/" || fail "cannot copy rtl/biu_drain.sv"

# apply the patch to the gate copy
say "applying $patch_file"
if ! patch -p1 -d "$work/gate" --batch --forward --no-backup-if-mismatch \
    -i "$patch_path" > "$work/patch.log" 2>&1; then
  cat "$work/patch.log"
  fail "$patch_file does not apply to rtl/biu_drain.sv"
fi
if cmp -s "$work/gold/rtl/biu_drain.sv" "$work/gate/rtl/biu_drain.sv"; then
  fail "$patch_file leaves rtl/biu_drain.sv unchanged"
fi

# bind the age order assumption into gold only
cat > "$work/drain_age_order.sv" <<'SV'
module drain_age_order
  import biu_pkg::*;
(
  input logic [ENTRIES-1:0]              ent_ready,
  input logic [ENTRIES-1:0][ENTRIES-1:0] older_q
);
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int f = 0; f < ENTRIES; f++) begin
        if (e != f) begin
          assume (!(ent_ready[e] && ent_ready[f]) || older_q[e][f] || older_q[f][e]);
        end
      end
    end
  end
endmodule

bind biu_drain drain_age_order age_order (.ent_ready(ent_ready), .older_q(older_q));
SV
if [ "$assume" = 1 ]; then
  say "assuming a total age order over ready entries"
  gold_sources="biu_pkg.sv gold/rtl/biu_drain.sv drain_age_order.sv"
  assume_count="select -assert-count $((entries * (entries - 1))) miter/t:\$assume"
else
  say "no age order assumption; expect a counterexample"
  gold_sources="biu_pkg.sv gold/rtl/biu_drain.sv"
  assume_count="select -assert-none miter/t:\$assume"
fi

# build the miter with the registers as shared cut points
# Purge before expose so that each register keeps one name; otherwise every
# alias of a Q wire becomes a separate cut input.
cat > "$work/build.ys" <<YS
read_slang $gold_sources --top biu_drain --no-implicit-memories
hierarchy -check -top biu_drain
proc; flatten; memory; opt_clean -purge
chformal -lower
dffunmap
rename biu_drain gold
design -stash gold

read_slang biu_pkg.sv gate/rtl/biu_drain.sv --top biu_drain --no-implicit-memories
hierarchy -check -top biu_drain
proc; flatten; memory; opt_clean -purge
dffunmap
rename biu_drain gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
expose -dff -evert-dff gold gate
opt_clean
select -assert-none t:\$*ff* t:\$_*FF* t:\$*latch* t:\$_*LATCH* t:\$mem*

miter -equiv -flatten -make_assert -make_outputs gold gate miter
hierarchy -top miter
select -assert-count 1 miter/t:\$assert
$assume_count
select -assert-none miter/c:* miter/t:\$* %d

# opt -fast merges the logic gold and gate share; without it the proof
# takes about ten times as long.
opt -fast
write_rtlil miter.il
YS
say "building gold, gate and miter"
(cd "$work" && yosys -q -l build.log -s build.ys > /dev/null 2>&1) ||
  fail "miter build: $(log_error "$work/build.log") (see $work/build.log)"
[ -s "$work/miter.il" ] || fail "miter build wrote no miter.il"

# show the assumption admits a pair with every entry ready
if [ "$assume" = 1 ]; then
  say "checking the assumption admits a pair with all entries ready"
  (cd "$work" && yosys -q -l witness.log -p "read_rtlil miter.il; \
      sat -verify -timeout 120 -set-assumes -set in_ent_ready $all_ready \
      -set in_slot_alloc_pair.q 0 -set gold_aw_push.d 1 -set gold_slot_alloc_pair.d 1 \
      -show in_ent_ready,gold_drain_select miter" > /dev/null 2>&1) ||
    fail "assumption witness: $(log_error "$work/witness.log")"
  grep -q 'SAT solving finished - model found' "$work/witness.log" ||
    fail "no witness result in $work/witness.log"
  awk '$1 == "\\gold_drain_select" { print "grade_drain_equiv:   drain_select " $3 }' "$work/witness.log"
fi

# prove gold and gate agree on all outputs and next states
say "proving outputs and register next states equal"
proof_start=$SECONDS
(cd "$work" && yosys -q -l prove.log -p "read_rtlil miter.il; \
    sat -verify -timeout 120 -prove-asserts -set-assumes -show-ports miter" > /dev/null 2>&1)
status=$?
say "proof took $((SECONDS - proof_start)) s, check $((SECONDS - start)) s"

# list the outputs and next states that differ
if grep -q 'SAT proof finished - model found: FAIL' "$work/prove.log"; then
  say "counterexample, differing outputs and next states:"
  awk '
    $1 ~ /^\\(gold|gate)_/ {
      key = substr($1, 7)
      value[substr($1, 2, 4), key] = ($3 == "--") ? $4 : $3
      keys[key] = 1
    }
    $1 == "\\in_ent_ready" { ready = $3 }
    END {
      print "grade_drain_equiv:   ent_ready " ready
      for (key in keys) {
        if (value["gold", key] != value["gate", key]) {
          print "grade_drain_equiv:   " key " gold " value["gold", key] " gate " value["gate", key] | "sort"
        }
      }
    }' "$work/prove.log"
  fail "gold and gate differ (see $work/prove.log)"
fi
[ $status = 0 ] || fail "proof: $(log_error "$work/prove.log")"
grep -q 'SAT proof finished - no model found: SUCCESS' "$work/prove.log" ||
  fail "no proof result in $work/prove.log"

say PASS
