#!/bin/sh
# Stands in for the bench binary: every run fails at seed 3, and the ratio
# run prints no verdict at seed 4
for arg in "$@"; do
  case $arg in
    +seed=*) seed=${arg#+seed=} ;;
    +test=*) test=${arg#+test=} ;;
  esac
done
if [ "$seed" = 3 ]; then
  echo "BENCH FAIL (1 errors)"
elif [ "$seed" = 4 ] && [ "$test" = ratio ]; then
  echo "teide_sgw_tb: test ratio, seed 4"
else
  echo "BENCH PASS"
fi
