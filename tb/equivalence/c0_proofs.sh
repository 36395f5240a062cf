#!/bin/sh
# mutants of revision c0's draws that no port shows, proved on the c0 sources with the miters of
# run_proofs.sh and c0's own
# usage: c0_proofs.sh [WORK_FOLDER]
set -e
checkout=$(cd "$(dirname "$0")/../.." && pwd)
root=$checkout/c0
work=${1:-$checkout/build/c0/proofs}
mkdir -p $work
work=$(cd $work && pwd)

# the solver's own verdict decides, so a time-out or crash is no pass
prove() {
  sed -e "s|@ROOT@/tb/|$checkout/tb/|" -e "s|@ROOT@|$root|" $checkout/tb/equivalence/$2.sby > $work/$1/$2.sby
  (cd $work/$1 && timeout 3600 sby -f $2.sby > $2.log 2>&1) || true
  verdict=$(grep -o -E 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' $work/$1/$2.log | tail -1)
  echo "$1: ${verdict:-no verdict}"
  case "$verdict" in
    *"$3"*) ;;
    *) echo "$1: expected $3"; exit 1 ;;
  esac
}

fresh() {
  rm -rf $work/$1
  mkdir -p $work/$1
}

# copy of a module with its name changed and an edit, which must change the text and bring in a line
# where that line is given
copy() {
  sed -e "s/^module $2\$/module $3/" -e "$5" $root/rtl/$4 > $work/$1/$3.sv
  if [ -n "$6" ]; then
    if sed -e "s/^module $2\$/module $3/" $root/rtl/$4 | cmp -s - $work/$1/$3.sv || ! grep -q -F "$6" $work/$1/$3.sv; then
      echo "$1: $3 not made"
      exit 1
    fi
  fi
}

# both miters share step_skipped between the copies, as run_proofs.sh does for b0 and b1, and the ports'
# record_accepted and step_done, which c0's STATUS also reads, as further free inputs
miter() {
  sed -e 's/\.barrier_waiting(barrier_waiting),/.barrier_waiting(barrier_waiting), .step_skipped(step_skipped),/' \
    -e 's/\.record_seen(record_seen),/.record_seen(record_seen), .record_accepted(record_accepted), .step_done(step_done),/' \
    -e 's/^\( *\)input\( *\)step_skipped,/&\n\1input  [7:0] record_accepted,\n\1input        step_done,/' \
    $checkout/tb/equivalence/$2_miter.sv > $work/$1/$2_miter.sv
  grep -q '\.step_skipped(step_skipped)' $work/$1/$2_miter.sv
  test $(grep -c '\.record_accepted(record_accepted), \.step_done(step_done)' $work/$1/$2_miter.sv) = 2
  grep -q 'input  \[7:0\] record_accepted,' $work/$1/$2_miter.sv
}

armed() {
  fresh $1
  copy $1 nx_register_file nx_register_file_mutant top/nx_register_file.sv "$2" "$3"
  miter $1 armed
  prove $1 armed $4
}

regbus() {
  fresh $1
  copy $1 nx_register_file nx_register_file_mutant top/nx_register_file.sv "$2" "$3"
  sed -e "$4" $root/rtl/slice/nx_slice_registers.sv > $work/$1/nx_slice_registers.sv
  if [ -n "$4" ] && cmp -s $root/rtl/slice/nx_slice_registers.sv $work/$1/nx_slice_registers.sv; then
    echo "$1: nx_slice_registers not changed"
    exit 1
  fi
  miter $1 regbus
  prove $1 regbus $5
}

# the armed flag: rst_n stuck at 1 in its reset (default 90), the request inverted in its reset value
# (default 9), stuck at 1 after the reset (default 104 and 107), stuck at 1 (seed 1 21) and 0 in its
# reset (seed 1 102, seed 2 20); the AXI4-Lite side starts no request in a core reset
armed armed 's/armed <= ~request;/armed <= armed | ~request;/' 'armed <= armed | ~request;' PASS
armed armed_request 's/armed <= ~request;/armed <= request;/' 'armed <= request;' PASS
armed armed_always 's/armed <= armed | ~request;/armed <= 1'"'"'b1;/' "armed <= 1'b1;" PASS
armed armed_stuck 's/armed <= ~request;/armed <= 1'"'"'b1;/; s/armed <= armed | ~request;/armed <= 1'"'"'b1;/' "armed <= 1'b1;" PASS
armed armed_zero 's/armed <= ~request;/armed <= 1'"'"'b0;/' "armed <= 1'b0;" PASS

# bad input: an acknowledge left high by the reset must show at the ports
armed acknowledge '/if (!rst_n) begin/,/end else begin/ s/acknowledge <= 1.b0;/acknowledge <= 1'"'"'b1;/' \
  "acknowledge <= 1'b1;" FAIL

# the register bus: reg_address loaded while the core is busy (default 14) or in every cycle (seed 1 90),
# reg_write set to 1 whenever it is not loaded (seed 2 0), and slice 3's answer always in the read data
# (seed 1 15); regbus_slice_miter.sv gives the assumption
busy_address='/^      reg_address <= request_address\[2:0\];$/d; s/^    if (~core_busy & window) begin$/    if (1'"'"'b1 \& window) begin\n      reg_address <= request_address[2:0];\n    end\n    if (~core_busy \& window) begin/'
always_address='/^      reg_address <= request_address\[2:0\];$/d; s/^    if (~core_busy & window) begin$/    if (1'"'"'b1) begin\n      reg_address <= request_address[2:0];\n    end\n    if (~core_busy \& window) begin/'
write_one='/^      reg_write <= request_write;$/d; s/^    if (~core_busy & window) begin$/    if (~core_busy \& window) begin\n      reg_write <= request_write;\n    end else begin\n      reg_write <= 1'"'"'b1;\n    end\n    if (~core_busy \& window) begin/'
answer_three='s/answer_data\[s\] & {32{reg_valid\[s\]}}/answer_data[s] \& {32{s == 3 ? 1'"'"'b1 : reg_valid[s]}}/'
regbus regbus_busy_address "$busy_address" "if (1'b1 & window) begin" '' PASS
regbus regbus_address "$always_address" "if (1'b1) begin" '' PASS
regbus regbus_write "$write_one" "reg_write <= 1'b1;" '' PASS
regbus regbus_answer "$answer_three" "s == 3 ? 1'b1 : reg_valid[s]" '' PASS

# bad inputs: the payload loaded only while the core is busy, and slice 3's answer always in the read
# data with a unit that drives its register in every cycle
regbus regbus_late 's/if (~core_busy & window) begin/if (core_busy \& window) begin/' "if (core_busy & window) begin" '' FAIL
regbus regbus_nonzero "$answer_three" "s == 3 ? 1'b1 : reg_valid[s]" \
  "s/reg_read_data <= (start && !bus_write) ? read_value : '0;/reg_read_data <= read_value;/" FAIL

# the slice's register unit reads the payload only in the first cycle of reg_valid, and the same unit
# reading it in the second cycle must fail
fresh regbus_slice
fresh regbus_second
cp $root/rtl/slice/nx_slice_registers.sv $checkout/tb/equivalence/regbus_slice_miter.sv $work/regbus_slice/
prove regbus_slice regbus_slice PASS
second='s/^  logic                  bus_valid;$/  logic                  bus_valid;\n  logic                  bus_pending;/; s/^      bus_valid <= 1'"'"'b0;$/      bus_valid <= 1'"'"'b0;\n      bus_pending <= 1'"'"'b0;/; s/^      bus_valid <= reg_valid;$/      bus_pending <= reg_valid;\n      bus_valid <= reg_valid \& bus_pending;/'
sed -e "$second" $root/rtl/slice/nx_slice_registers.sv > $work/regbus_second/nx_slice_registers.sv
grep -q -F "bus_valid <= reg_valid & bus_pending;" $work/regbus_second/nx_slice_registers.sv
cp $checkout/tb/equivalence/regbus_slice_miter.sv $work/regbus_second/
prove regbus_second regbus_slice FAIL

# bucket sorter copies whose bank inputs are brought out, as in run_proofs.sh; the probe model takes no
# scan_en, which c0's banks add for their clock gates
probe='/^      \.scan_en(scan_en),$/d; s/^($/(\n  output logic [321:0] probe,/; s/nx_bucket_bank u_bank (/nx_bucket_bank_probe u_bank (\n      .seen(probe[80 * k +: 80]),/; s/^endmodule$/  assign probe[321:320] = read_bank;\n\nendmodule/'

sorter() {
  fresh $1
  copy $1 nx_bucket_sorter nx_bucket_sorter_design slice/nx_bucket_sorter.sv "$probe" "nx_bucket_bank_probe u_bank ("
  copy $1 nx_bucket_sorter nx_bucket_sorter_mutant slice/nx_bucket_sorter.sv "$probe; $2" "$3"
  prove $1 fill $4
}

# the bank of the last read loaded in every cycle (slice default 109): a lane takes the bucket word only
# in the cycle after a read, when both copies hold the bank of that read
sorter read_bank 's/^    if (read_select != '"'"'0) begin$/    if (1'"'"'b1) begin/' "if (1'b1) begin" PASS

# bad input: the bank not loaded for reads of clusters 6 and 7
sorter read_bank_stale 's/^    if (read_select != '"'"'0) begin$/    if (read_select[5:0] != '"'"'0) begin/' \
  "if (read_select[5:0] != '0) begin" FAIL

# a record written to cluster 5 while the reset is on still counts in its fill (slice seed 1 104); such a
# write comes only in the first cycle of a reset, whose later cycles clear the count again
sorter fill "s/^        fill\[c\] <= '0;\$/        fill[c] <= '0;\n        if (c == 5 \&\& written \&\& !read_select[c]) begin\n          fill[c] <= fill[c] + 1'b1;\n        end/" \
  "if (c == 5 && written && !read_select[c]) begin" PASS

# the same for cluster 6, the bucket fill that the top's draw keeps through the core reset (top default 99),
# as run_proofs.sh proves it for a0, b0 and b1
sorter fill_six "s/^        fill\[c\] <= '0;\$/        fill[c] <= '0;\n        if (c == 6 \&\& written \&\& !read_select[c]) begin\n          fill[c] <= fill[c] + 1'b1;\n        end/" \
  "if (c == 6 && written && !read_select[c]) begin" PASS

# bad inputs: the same counts kept through the whole reset
sorter fill_kept "s/^        fill\[c\] <= '0;\$/        fill[c] <= c == 5 ? fill[c] : '0;/" "fill[c] <= c == 5 ? fill[c] : '0;" FAIL

# a record written to cluster 1 while the reset is on still moves its tail (slice seed 2 102), so the
# mutant writes a second such record to another row of the bank, which the reset leaves behind; this
# proof compares bank writes only out of reset, and a write in the last cycle of a reset would still
# move the mutant's tail and show in every later write
sorter_running() {
  fresh $1
  copy $1 nx_bucket_sorter nx_bucket_sorter_design slice/nx_bucket_sorter.sv "$probe" "nx_bucket_bank_probe u_bank ("
  copy $1 nx_bucket_sorter nx_bucket_sorter_mutant slice/nx_bucket_sorter.sv "$probe; $2" "$3"
  sed -e 's/^  wire \[319:0\] writes_\(design\|mutant\) = probe_\1\[319:0\];$/  wire [319:0] writes_\1 = reset_n ? probe_\1[319:0] : 320'"'"'d0;/' \
    $checkout/tb/equivalence/fill_miter.sv > $work/$1/fill_miter.sv
  test $(grep -c "reset_n ? probe_" $work/$1/fill_miter.sv) = 2
  prove $1 c0_fill $4
}

sorter_running tail "s/^        tail\[c\] <= '0;\$/        tail[c] <= '0;\n        if (c == 1 \&\& written) begin\n          tail[c] <= tail[c] + 1'b1;\n        end/" \
  "if (c == 1 && written) begin" PASS
sorter_running tail_kept "s/^        tail\[c\] <= '0;\$/        tail[c] <= c == 1 ? tail[c] : '0;/" "tail[c] <= c == 1 ? tail[c] : '0;" FAIL

# a lane that takes bit 63 of each record as 1 (slice seed 1 2): a lane reads only the port, pointer,
# count and value fields of a record, so the slice field is not used
fresh lane
cp $checkout/tb/equivalence/c0_lane_miter.sv $work/lane/
prove lane c0_lane PASS

# bad input: a bit of the port field taken as 1
fresh lane_port
sed 's/parameter FORCED_BIT = 63/parameter FORCED_BIT = 58/' $checkout/tb/equivalence/c0_lane_miter.sv > $work/lane_port/c0_lane_miter.sv
grep -q 'FORCED_BIT = 58' $work/lane_port/c0_lane_miter.sv
prove lane_port c0_lane FAIL

# a list read and its check, design against mutant, with a bank model whose word names the last read;
# the slice uses the raw word only with read_register
list_read() {
  fresh $1
  copy $1 nx_list_read nx_list_read_design slice/nx_list_read.sv '' ''
  copy $1 nx_list_read nx_list_read_mutant slice/nx_list_read.sv "$2" "$3"
  prove $1 c0_list_read $4
}

# the tag registers' gate open in every cycle (default 27), the read registers' gate opened by its test
# enable (slice seed 2 7), and the bank selected in every cycle, behind its own gate (slice seed 2 90)
list_read tag_open '/nx_clock_gate u_tag_gate (/,/);/ s/\.enable(|demand),/.enable(1'"'"'b1),/' ".enable(1'b1)," PASS
list_read read_gate_test '/nx_clock_gate u_read_gate (/,/);/ s/\.test_enable(scan_en),/.test_enable(!scan_en),/' \
  ".test_enable(!scan_en)," PASS
list_read select_always 's/assign select = register_request | (|grant);/assign select = 1'"'"'b1;/' "assign select = 1'b1;" PASS

# bad input: the read registers' gate shut for a raw read from the registers
list_read read_gate_lane '/nx_clock_gate u_read_gate (/,/);/ s/\.enable(tag_valid | tag_register),/.enable(tag_valid),/' \
  ".enable(tag_valid)," FAIL
# a round robin whose search has 'grant == 0' stuck at 0 in its last step (slice units, seed 2 #4): from a
# reset the pointer is one-hot, so the lower half of the search finds every request at or above it and the
# last step, the highest lane in the upper half, is never the first found
round_robin() {
  fresh $1
  five="s/^module nx_round_robin #(\$/module nx_round_robin_NAME #(/; s/^  parameter int N = 8\$/  parameter int N = 5/"
  copy $1 nx_round_robin nx_round_robin_design common/nx_round_robin.sv "$(echo "$five" | sed s/NAME/design/g)" "parameter int N = 5"
  copy $1 nx_round_robin nx_round_robin_mutant common/nx_round_robin.sv "$(echo "$five" | sed s/NAME/mutant/g); $2" "$3"
  grep -q '^module nx_round_robin_design #($' $work/$1/nx_round_robin_design.sv
  grep -q '^module nx_round_robin_mutant #($' $work/$1/nx_round_robin_mutant.sv
  prove $1 c0_round_robin $4
}
round_robin search_last "s/if (masked\[i\] \&\& grant == '0) begin/if (masked[i] \&\& (i == 9 ? 1'b0 : grant == '0)) begin/" \
  "(i == 9 ? 1'b0 : grant == '0)" PASS

# bad input: the same at the step before, the highest lane in the lower half
round_robin search_fifth "s/if (masked\[i\] \&\& grant == '0) begin/if (masked[i] \&\& (i == 4 ? 1'b0 : grant == '0)) begin/" \
  "(i == 4 ? 1'b0 : grant == '0)" FAIL

echo "proofs c0: PASS"
