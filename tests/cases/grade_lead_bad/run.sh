#!/bin/bash
# Bad-input case of the grade lead check
set -u
folder=$1
mkdir -p "$folder"

# Raise the layout lead alone and expect the check to fail
sed 's/^set sram_clock_lead .*/set sram_clock_lead 1.0/' flow/grade_150.tcl > "$folder/grade_150.tcl"
echo "check-grade-lead-bad: layout lead raised to 1.0 ns with the synthesis file unchanged"
if python3 scripts/check_grade_lead.py --settings "$folder/grade_150.tcl"; then
    echo "check-grade-lead-bad: the check passed a lead that synthesis was not given"
    exit 1
fi
echo "check-grade-lead-bad: failed as expected"
