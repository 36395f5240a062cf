#!/bin/sh
# one level of c0's RTL against b1's, through the netlist that synthesis builds from c0's RTL
# usage: c0_rtl_eq.sh LEVEL NAME [SIDE PATCH EXPECTED], where PATCH is a bad input on the c0 copy behind the
# netlist (SIDE candidate) or behind c0's own reference (SIDE own), and that one proof must then end with one
# of the EXPECTED exit codes
level=$1
name=$2
side=$3
bad_input=$4
expected=${5:-0}
dir=$C0_EQ_DIR/$name

case $level in
  slice) top=nx_slice; boxes=""; clocks="'clk'"; rule=on; parts="slice" ;;
  top) top=nx_exchange; boxes="nx_slice"; clocks="'clk', 'aclk'"; rule=off; parts="top slice" ;;
  bank) top=nx_bucket_bank; boxes=""; clocks="'clk'"; rule=on; parts="" ;;
  *) echo "c0 rtl eq $name: no level $level"; exit 1 ;;
esac

# sources of a tree in the order that the flows read them
files() {
  echo $1/nx_pkg.sv $1/common/*.sv
  for part in $parts; do
    echo $1/$part/*.sv
  done
  echo $C0_EQ_MODELS
}

fail() {
  echo "c0 rtl eq $name: $1"
  exit 1
}

rm -rf $dir
mkdir -p $dir/b1/in $dir/c0/in $dir/sources || exit 1

# b1 with ID's revision set to c0's and c0's STATUS, the differences that the proofs allow
cp -r $C0_EQ_B1_SOURCES $dir/sources/b1 && cp -r $C0_EQ_SOURCES $dir/sources/c0 && cp -r $C0_EQ_SOURCES $dir/sources/own || exit 1
patch -d $dir/sources/b1 -p2 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet < $C0_EQ_REFERENCE_PATCH \
  || fail "$C0_EQ_REFERENCE_PATCH does not apply"
if [ -n "$bad_input" ]; then
  target=c0
  [ "$side" = own ] && target=own
  patch -d $dir/sources/$target -p2 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet < $bad_input \
    || fail "$bad_input does not apply"
fi

# the references, with the macro models in them; b1's bank has no scan_en, so a wrapper gives it c0's ports
for reference in b1 own; do
  reference_top=$top
  extra=""
  if [ $level = bank ] && [ $reference = b1 ]; then
    reference_top=${top}_reference
    extra=$C0_EQ_BANK_REFERENCE
  fi
  gatesyn ref --threads $C0_EQ_THREADS --top $reference_top $(for lib in $C0_EQ_LIBS; do echo --lib $lib; done) \
    $(for box in $boxes; do echo --blackbox $box; done) -o $dir/$reference.v --findings $dir/$reference.findings \
    $(files $dir/sources/$reference) $extra > $dir/$reference.log 2>&1 \
    || { tail -20 $dir/$reference.log; fail "no $reference reference"; }
  echo $reference_top > $dir/$reference.top
done
mv $dir/b1.v $dir/b1/in/reference.v && mv $dir/b1.v.boxes $dir/b1/in/reference.v.boxes && mv $dir/b1.top $dir/b1/top || exit 1
mv $dir/own.v $dir/c0/in/reference.v && mv $dir/own.v.boxes $dir/c0/in/reference.v.boxes && mv $dir/own.top $dir/c0/top || exit 1

# the netlist of c0, with the macro models built from registers
EQ_TOP=$top EQ_OUT=$dir/synth EQ_THREADS=$C0_EQ_THREADS EQ_LIBS="$C0_EQ_LIBS" EQ_DONT_USE="$C0_EQ_DONT_USE" \
  EQ_BOXES="$boxes" EQ_FILES="$(files $dir/sources/c0)" gatesyn tools/c0_rtl_eq.tcl > $dir/synth.log 2>&1 \
  || { tail -20 $dir/synth.log; fail "no netlist"; }

libs=$(for lib in $C0_EQ_LIBS; do printf "'%s', " $lib; done | sed 's/, $//')
status=0
for reference in b1 c0; do
  if [ -n "$bad_input" ]; then
    [ "$side" = own ] && [ $reference = b1 ] && continue
    [ "$side" = candidate ] && [ $reference = c0 ] && continue
  fi
  cp $dir/synth/$top.v $dir/$reference/in/netlist.v && cp -r $dir/synth/stages $dir/$reference/in/stages || exit 1
  sed -e "s|@REFERENCE_TOP@|$(cat $dir/$reference/top)|" -e "s|@TOP@|$top|" -e "s|@LIBS@|$libs|" \
    -e "s|@CLOCKS@|$clocks|" -e "s|@CONTROL_RULE@|$rule|" -e "s|@CONSTANTS@|scan_en: 0|" \
    -e "s|@THREADS@|$C0_EQ_THREADS|" -e "s|@BUDGET@|3600|" tools/c0_rtl_eq.yaml > $dir/$reference/job.yaml || exit 1
  (cd $(realpath $dir/$reference) && eqcheck --config job.yaml > run.log 2>&1)
  result=$?
  verdict=$(grep -o 'Verdict: [A-Z-]* (exit [0-9])' $dir/$reference/run.log | tail -1)
  echo "c0 rtl eq $name: $level netlist against the $reference RTL: ${verdict:-no verdict, exit $result}"

  # a proof passes only as equivalent, a bad input only with an exit code that it names
  case " $expected " in
    *" $result "*) ;;
    *)
      tail -20 $dir/$reference/run.log
      echo "c0 rtl eq $name: FAIL, exit $expected expected"
      status=1
      ;;
  esac
done
exit $status
