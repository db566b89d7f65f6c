# Simulator for the project's own tests
simulate() {
  local top=$1 output=$2
  shift 2
  (cd "$output" && poppy sim -nospecify --timescale 1ns/1ps --top "$top" "$@" +seed=1)
}
