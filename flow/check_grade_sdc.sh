#!/bin/bash
# The grade's constraints may differ from 1.3's only in the core period and the APB to core bound.
# Usage: check_grade_sdc.sh BASE.sdc GRADE.sdc PERIOD
set -u
base=$1
grade=$2
period=$3
changes=$(diff <(grep -v '^#' "$base") <(grep -v '^#' "$grade") | grep '^[<>]')
echo "$changes"
expected="> create_clock -name core_clk -period $period [get_ports core_clk]
> set_max_delay $period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]"
if [ "$(echo "$changes" | grep '^>')" = "$expected" ] && [ "$(echo "$changes" | grep -c '^<')" -eq 2 ]; then
  echo "grade constraints: PASS, only the period and the APB to core bound differ"
else
  echo "grade constraints: FAIL, other lines differ"
  exit 1
fi
