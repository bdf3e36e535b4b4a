#!/bin/sh
# usage: model/check.sh pass|fail MODEL DEADLOCK_MODE [CONSTANT=VALUE ...]
# A run marked fail sets a seeded fault and must end in a counterexample, one that
# matches MODEL_EXPECT when that is set.
set -u

expect=$1
model=$2
deadlock=$3
shift 3
out=build/model
threads=${MODEL_THREADS:-2}
limit=${MODEL_SECONDS:-300}
mkdir -p $out

# Source copy with the constants changed
name=$model
cp model/$model.m $out/$model.work.m
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  name=${name}_${constant}_$value
  sed -i "s/^  $constant: [a-z0-9]*;/  $constant: $value;/" $out/$model.work.m
  if ! grep -q "^  $constant: $value;" $out/$model.work.m; then
    echo "MODEL FAIL $name: no constant $constant in model/$model.m"
    exit 1
  fi
done
mv $out/$model.work.m $out/$name.m

# Verifier
rumur --threads $threads --deadlock-detection $deadlock --pack-state off --colour off \
  --counterexample-trace diff --output $out/$name.c $out/$name.m > $out/$name.gen.log 2>&1 || {
  cat $out/$name.gen.log
  echo "MODEL FAIL $name: rumur could not translate the model"
  exit 1
}
gcc -std=gnu11 -O2 -mcx16 -o $out/$name $out/$name.c -lpthread > $out/$name.cc.log 2>&1 || {
  tail -20 $out/$name.cc.log
  echo "MODEL FAIL $name: the verifier did not compile"
  exit 1
}

# Run
start=$(date +%s)
timeout $limit $out/$name > $out/$name.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(awk '/states, .* rules fired/ {print $1}' $out/$name.log)

if [ $status -eq 124 ]; then
  echo "MODEL FAIL $name: ran past $limit s"
  exit 1
fi

if [ $expect = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" $out/$name.log; then
    echo "MODEL PASS $name: $states states in $seconds s"
    exit 0
  fi
  grep -A3 "error trace for the error" $out/$name.log | head -4
  echo "MODEL FAIL $name: see $out/$name.log"
  exit 1
fi

if [ $status -ne 0 ] && grep -q "error(s) found" $out/$name.log; then
  reason=$(grep -A2 "error trace for the error" $out/$name.log | sed -n 's/^[[:space:]]*//; 3p')
  if [ -n "${MODEL_EXPECT:-}" ] && ! echo "$reason" | grep -Eq "$MODEL_EXPECT"; then
    echo "MODEL FAIL $name: found \"$reason\", expected \"$MODEL_EXPECT\""
    exit 1
  fi
  echo "MODEL PASS $name: fault found ($reason) after $states states"
  exit 0
fi
echo "MODEL FAIL $name: the seeded fault was not found"
exit 1
