#!/bin/sh
# mutants that no port can show, each proved by a miter of the design's cut against its mutated copy
# usage: run_proofs.sh [SOURCE_TREE NAME], by default the checkout itself as a0
set -e
checkout=$(cd "$(dirname "$0")/../.." && pwd)
root=$(cd "${1:-$checkout}" && pwd)
work=$checkout/build/verif/equivalence/${2:-a0}
rm -rf $work
mkdir -p $work

# the proof reads the solver's own verdict, so a time-out or crash is no pass; the bucket fill proof took
# up to 18 minutes on a loaded machine, so each proof has an hour
prove() {
  sed "s|@ROOT@|$root|" $checkout/tb/equivalence/$2.sby > $work/$1/$2.sby
  (cd $work/$1 && timeout 3600 sby -f $2.sby > $2.log 2>&1) || true
  verdict=$(grep -o -E 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' $work/$1/$2.log | tail -1)
  echo "$1: ${verdict:-no verdict}"
  case "$verdict" in
    *"$3"*) ;;
    *) echo "$1: expected $3"; exit 1 ;;
  esac
}

# copy of a module with its name changed and one more edit
copy() {
  mkdir -p $work/$1
  sed -e "s/^module $2\$/module $3/" -e "$5" $root/rtl/$4 > $work/$1/$3.sv
  if [ -n "$6" ] && cmp -s $root/rtl/$4 $work/$1/$3.sv; then
    echo "$1: $3 not made"
    exit 1
  fi
}

# the register file of b0 also takes step_skipped, shared by both copies
armed_miter() {
  if grep -q step_skipped $root/rtl/top/nx_register_file.sv; then
    sed 's/\.barrier_waiting(barrier_waiting),/.barrier_waiting(barrier_waiting), .step_skipped(step_skipped),/' \
      $checkout/tb/equivalence/armed_miter.sv > $work/$1/armed_miter.sv
  else
    cp $checkout/tb/equivalence/armed_miter.sv $work/$1/
  fi
}

# top mutant 105: the armed flag of the register file keeps its value through the core reset
copy armed nx_register_file nx_register_file_mutant top/nx_register_file.sv 's/armed <= ~request;/armed <= armed | ~request;/' edit
armed_miter armed
prove armed armed PASS

# register-file mutants of the armed flag drawn on revision b1 (make mutant-proofs on build/b1/src), each
# the same as one of these edits: the flag loads the request, 0 or 1 in reset, or 1 after it, or always 1;
# the AXI4-Lite side starts no request in a core reset, so the flag is 1 from the first cycle after it
armed_edit() {
  copy $1 nx_register_file nx_register_file_mutant top/nx_register_file.sv "$2" edit
  armed_miter $1
  prove $1 armed PASS
}
armed_edit armed_request 's/armed <= ~request;/armed <= request;/'
armed_edit armed_zero 's/armed <= ~request;/armed <= 1'"'"'b0;/'
armed_edit armed_one 's/armed <= ~request;/armed <= 1'"'"'b1;/'
armed_edit armed_always 's/armed <= armed | ~request;/armed <= 1'"'"'b1;/'
armed_edit armed_stuck 's/armed <= ~request;/armed <= 1'"'"'b1;/; s/armed <= armed | ~request;/armed <= 1'"'"'b1;/'

# bad input: an acknowledge left high by the reset must show at the ports
copy acknowledge nx_register_file nx_register_file_mutant top/nx_register_file.sv \
  '/if (!rst_n) begin/,/end else begin/ s/acknowledge <= 1.b0;/acknowledge <= 1'"'"'b1;/' edit
armed_miter acknowledge
prove acknowledge armed FAIL

# bucket sorter copies whose bank inputs are brought out, so the banks can be left out
probe='s/^($/(\n  output logic [321:0] probe,/; s/nx_bucket_bank u_bank (/nx_bucket_bank_probe u_bank (\n      .seen(probe[80 * k +: 80]),/; s/^endmodule$/  assign probe[321:320] = read_bank;\n\nendmodule/'

# top mutant 99: in slice 6, a record written while the reset is on still counts in bucket 6
copy fill nx_bucket_sorter nx_bucket_sorter_design slice/nx_bucket_sorter.sv "$probe"
copy fill nx_bucket_sorter nx_bucket_sorter_mutant slice/nx_bucket_sorter.sv \
  "$probe; s/^        fill\[c\] <= '0;\$/        fill[c] <= '0;\n        if (c == 6 \&\& written \&\& !read_select[c]) begin\n          fill[c] <= fill[c] + 1'b1;\n        end/" edit
prove fill fill PASS

# bad input: the same count kept through the whole reset must show
copy fill_kept nx_bucket_sorter nx_bucket_sorter_design slice/nx_bucket_sorter.sv "$probe"
copy fill_kept nx_bucket_sorter nx_bucket_sorter_mutant slice/nx_bucket_sorter.sv \
  "$probe; s/^        fill\[c\] <= '0;\$/        fill[c] <= c == 6 ? fill[c] : '0;/" edit
prove fill_kept fill FAIL

# the copy must hold the edit named by a text it brings in, since the new name alone changes the file
has() {
  if ! grep -q -F "$3" $work/$1/$2.sv; then
    echo "$1: $2 not made"
    exit 1
  fi
}

# scatter copies given a port for the bank whose OR is changed, any one of the five
stage='s/^($/(\n  input  logic [2:0]                    stage,/'
gathered="s/port_data\[p\] = port_data\[p\] | beat_data\[b\];/port_data[p] = (p == 4 \&\& b == int'(stage) ? port_data[p] \& ~(BEAT_WIDTH'(1) << 20) : port_data[p]) | beat_data[b];/"
word="s/port_data\[p\] = port_data\[p\] | beat_data\[b\];/port_data[p] = port_data[p] | (p == 4 \&\& b == int'(stage) ? beat_data[b] \& ~(BEAT_WIDTH'(1) << 20) : beat_data[b]);/"

# slice mutant 0: in the scatter, bit 20 of the word gathered for port 4 is cleared before one bank's OR
copy scatter nx_scatter nx_scatter_mutant slice/nx_scatter.sv "$stage; $gathered" edit
has scatter nx_scatter_mutant "port_data[p] & ~(BEAT_WIDTH'(1) << 20)"
copy scatter nx_dispatcher nx_dispatcher slice/nx_dispatcher.sv ''
prove scatter scatter PASS

# bad input: a dispatcher that no longer counts the cluster on its way into a lane as held, so that
# two lanes may walk one cluster and two banks carry a word for one port
copy scatter_twice nx_scatter nx_scatter_mutant slice/nx_scatter.sv "$stage; $gathered" edit
has scatter_twice nx_scatter_mutant "port_data[p] & ~(BEAT_WIDTH'(1) << 20)"
copy scatter_twice nx_dispatcher nx_dispatcher slice/nx_dispatcher.sv "s/held = loading_cluster;/held = '0;/" edit
prove scatter_twice scatter FAIL

# bad input: bit 20 cleared in the bank's own word instead, which the port shows
copy scatter_word nx_scatter nx_scatter_mutant slice/nx_scatter.sv "$stage; $word" edit
has scatter_word nx_scatter_mutant "beat_data[b] & ~(BEAT_WIDTH'(1) << 20)"
copy scatter_word nx_dispatcher nx_dispatcher slice/nx_dispatcher.sv ''
prove scatter_word scatter FAIL

# the register bus, in two proofs: a slice's register unit reads the payload only in the first cycle of
# its reg_valid (regbus_slice_miter.sv), and the register file against its copy gives equal ports, equal
# reg_valid and an equal payload in each such cycle (regbus_miter.sv)
copy regbus_slice nx_slice_registers nx_slice_registers slice/nx_slice_registers.sv ''
cp $checkout/tb/equivalence/regbus_slice_miter.sv $work/regbus_slice/
prove regbus_slice regbus_slice PASS

# bad input: slice units that read the payload in the second cycle of reg_valid
second='s/^  logic                  bus_valid;$/  logic                  bus_valid;\n  logic                  bus_pending;/; s/^      bus_valid <= 1'"'"'b0;$/      bus_valid <= 1'"'"'b0;\n      bus_pending <= 1'"'"'b0;/; s/^      bus_valid <= reg_valid;$/      bus_pending <= reg_valid;\n      bus_valid <= reg_valid \& bus_pending;/'
copy regbus_second nx_slice_registers nx_slice_registers slice/nx_slice_registers.sv "$second" edit
has regbus_second nx_slice_registers "bus_valid <= reg_valid & bus_pending;"
cp $checkout/tb/equivalence/regbus_slice_miter.sv $work/regbus_second/
prove regbus_second regbus_slice FAIL

# the register file of b0 and b1 also takes step_skipped, shared by both copies, as in the armed miter
regbus_miter() {
  if grep -q step_skipped $root/rtl/top/nx_register_file.sv; then
    sed 's/\.barrier_waiting(barrier_waiting),/.barrier_waiting(barrier_waiting), .step_skipped(step_skipped),/' \
      $checkout/tb/equivalence/regbus_miter.sv > $work/$1/regbus_miter.sv
  else
    cp $checkout/tb/equivalence/regbus_miter.sv $work/$1/
  fi
}

# a register-file copy whose edit must bring in a text, slice 3's unit as it is or with an edit that must
# bring in a text, and the verdict
regbus() {
  copy $1 nx_register_file nx_register_file_mutant top/nx_register_file.sv "$2" edit
  has $1 nx_register_file_mutant "$3"
  copy $1 nx_slice_registers nx_slice_registers slice/nx_slice_registers.sv "$4" "$4"
  if [ -n "$4" ]; then
    has $1 nx_slice_registers "$5"
  fi
  regbus_miter $1
  prove $1 regbus $6
}

# register-file mutants of the payload drawn on revision b1 (make mutant-proofs on build/b1/src): default
# 12 ('~core_busy' stuck at 1 in the payload's load condition, in all three payload registers and in
# reg_address alone), seed 1 90 (the condition stuck at 1 in reg_address) and seed 2 0 (reg_write set to 1
# whenever it is not loaded); the AXI4-Lite side keeps the request's address and data while the core is busy
busy_all='s/if (~core_busy & window) begin/if (1'"'"'b1 \& window) begin/'
busy_address='/^      reg_address <= request_address\[2:0\];$/d; s/^    if (~core_busy & window) begin$/    if (1'"'"'b1 \& window) begin\n      reg_address <= request_address[2:0];\n    end\n    if (~core_busy \& window) begin/'
always_address='/^      reg_address <= request_address\[2:0\];$/d; s/^    if (~core_busy & window) begin$/    if (1'"'"'b1) begin\n      reg_address <= request_address[2:0];\n    end\n    if (~core_busy \& window) begin/'
write_one='/^      reg_write <= request_write;$/d; s/^    if (~core_busy & window) begin$/    if (~core_busy \& window) begin\n      reg_write <= request_write;\n    end else begin\n      reg_write <= 1'"'"'b1;\n    end\n    if (~core_busy \& window) begin/'
regbus regbus_busy "$busy_all" "if (1'b1 & window) begin" '' '' PASS
regbus regbus_busy_address "$busy_address" "if (1'b1 & window) begin" '' '' PASS
regbus regbus_address "$always_address" "if (1'b1) begin" '' '' PASS
regbus regbus_write "$write_one" "reg_write <= 1'b1;" '' '' PASS

# bad input: the payload loaded only while the core is busy, so a slice reads the payload of the access before
regbus regbus_late 's/if (~core_busy & window) begin/if (core_busy \& window) begin/' "if (core_busy & window) begin" '' '' FAIL

# seed 1 mutant 15 of the same draw: slice 3's answer always in the read data, which adds nothing since a slice's register
# unit drives its read data to zero outside a read answer
answer_three='s/answer_data\[s\] & {32{reg_valid\[s\]}}/answer_data[s] \& {32{s == 3 ? 1'"'"'b1 : reg_valid[s]}}/'
regbus regbus_answer "$answer_three" "s == 3 ? 1'b1 : reg_valid[s]" '' '' PASS

# bad input: the same, with a slice 3 unit whose read data is the addressed register in every cycle
regbus regbus_nonzero "$answer_three" "s == 3 ? 1'b1 : reg_valid[s]" \
  "s/reg_read_data <= (start && !bus_write) ? read_value : '0;/reg_read_data <= read_value;/" "reg_read_data <= read_value;" FAIL
echo "proofs ${2:-a0}: PASS"
