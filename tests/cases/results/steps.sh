# made-up steps for make results-check, one for each way that a step ends
step passes 1 20s "" "" "echo 'PASS passes: 3 of 3 | checked'" "^PASS passes" "^PASS"
step fails 1 20s "" "" "echo 'PASS fails: 3 of 3'; exit 1" "^PASS fails" "^(PASS|FAIL)"
step missing 1 20s "" "" "results_check_no_such_tool --version" "^PASS missing" "."
step silent 1 20s "" "" "echo 'checked 3 of 3'" "^PASS silent" "."
step slow 1 1s "" "" "sleep 20; echo 'PASS slow'" "^PASS slow" "."
step after-fails 1 20s fails "" "echo 'PASS after-fails'" "^PASS after-fails" "."
