find_program(OPENROAD_EXECUTABLE NAMES openroad REQUIRED)

set(hand_cases two_trees falling_edge synchronizer dont_touch macro clock_gate lockup half_cycle)
set(hand_environment
  HAND_BUILD_DIR=${CMAKE_CURRENT_BINARY_DIR}
  LADYSMITH_LIBRARY=$<TARGET_FILE:ladysmith>)

function(hand_test name case script)
  add_test(NAME ${name}
    COMMAND ${OPENROAD_EXECUTABLE} -no_init -no_splash -exit ${script}
    WORKING_DIRECTORY ${CMAKE_CURRENT_BINARY_DIR})
  set_tests_properties(${name} PROPERTIES
    LABELS hand
    TIMEOUT 180
    ENVIRONMENT "${hand_environment};HAND_CASE=${case};${ARGN}")
endfunction()

# every case: build, both passes, change-list replay
foreach(case IN LISTS hand_cases)
  set(case_dir ${CMAKE_CURRENT_SOURCE_DIR}/${case})
  hand_test(hand_build_${case} ${case} ${case_dir}/build.tcl)
  set_tests_properties(hand_build_${case} PROPERTIES FIXTURES_SETUP hand_${case}_placed)

  hand_test(hand_passes_${case} ${case} ${CMAKE_CURRENT_SOURCE_DIR}/support/passes.tcl)
  set_tests_properties(hand_passes_${case} PROPERTIES
    FIXTURES_REQUIRED hand_${case}_placed FIXTURES_SETUP hand_${case}_formed)

  hand_test(hand_replay_${case} ${case} ${CMAKE_CURRENT_SOURCE_DIR}/support/replay.tcl)
  set_tests_properties(hand_replay_${case} PROPERTIES FIXTURES_REQUIRED hand_${case}_placed)
endforeach()

# bad inputs and the flow session's timing, on the two shift trees
set(two_trees_dir ${CMAKE_CURRENT_SOURCE_DIR}/two_trees)
hand_test(hand_bad_inputs_two_trees two_trees ${two_trees_dir}/bad_inputs.tcl)
set_tests_properties(hand_bad_inputs_two_trees PROPERTIES FIXTURES_REQUIRED hand_two_trees_placed)
hand_test(hand_refine_bad_inputs_two_trees two_trees ${two_trees_dir}/refine_bad_inputs.tcl)
set_tests_properties(hand_refine_bad_inputs_two_trees PROPERTIES FIXTURES_REQUIRED hand_two_trees_formed)
hand_test(hand_refine_budget_two_trees two_trees ${two_trees_dir}/refine_budget.tcl)
set_tests_properties(hand_refine_budget_two_trees PROPERTIES FIXTURES_REQUIRED hand_two_trees_formed)
hand_test(hand_refine_derates_two_trees two_trees ${two_trees_dir}/refine_derates.tcl)
set_tests_properties(hand_refine_derates_two_trees PROPERTIES FIXTURES_REQUIRED hand_two_trees_formed)
hand_test(hand_refine_func_sdc_two_trees two_trees ${two_trees_dir}/refine_func_sdc.tcl)
set_tests_properties(hand_refine_func_sdc_two_trees PROPERTIES FIXTURES_REQUIRED hand_two_trees_formed TIMEOUT 300)
hand_test(hand_refine_cross_clock_two_trees two_trees ${two_trees_dir}/refine_cross_clock.tcl)
set_tests_properties(hand_refine_cross_clock_two_trees PROPERTIES FIXTURES_REQUIRED hand_two_trees_formed TIMEOUT 480)
hand_test(hand_refine_port_cross_two_trees two_trees ${two_trees_dir}/refine_port_cross.tcl)
set_tests_properties(hand_refine_port_cross_two_trees PROPERTIES FIXTURES_REQUIRED hand_two_trees_formed TIMEOUT 480)
hand_test(hand_timing_unchanged_two_trees two_trees ${two_trees_dir}/timing_unchanged.tcl)
set_tests_properties(hand_timing_unchanged_two_trees PROPERTIES FIXTURES_REQUIRED hand_two_trees_placed)

# check_scan_chains on altered netlists
foreach(variant broken swapped missing leftover)
  hand_test(hand_check_${variant}_two_trees two_trees ${CMAKE_CURRENT_SOURCE_DIR}/support/check_failures.tcl
    CHECK_VARIANT=${variant})
  set_tests_properties(hand_check_${variant}_two_trees PROPERTIES FIXTURES_REQUIRED hand_two_trees_formed)
endforeach()

# the falling-to-rising hop across trees, and faults planted in its plan, report and netlist
hand_test(hand_planted_half_cycle half_cycle ${CMAKE_CURRENT_SOURCE_DIR}/half_cycle/planted.tcl)
set_tests_properties(hand_planted_half_cycle PROPERTIES FIXTURES_REQUIRED hand_half_cycle_formed)

# later rounds on the latch case: a port hold margin, a raised hold margin, and a port margin below the hold margin
set(lockup_dir ${CMAKE_CURRENT_SOURCE_DIR}/lockup)
foreach(variant port latch)
  hand_test(hand_refine_rounds_${variant}_lockup lockup ${lockup_dir}/refine_rounds.tcl ROUNDS_VARIANT=${variant})
  set_tests_properties(hand_refine_rounds_${variant}_lockup PROPERTIES FIXTURES_REQUIRED hand_lockup_formed TIMEOUT 300)
endforeach()
hand_test(hand_refine_port_margin_errors_lockup lockup ${lockup_dir}/port_margin_errors.tcl)
set_tests_properties(hand_refine_port_margin_errors_lockup PROPERTIES FIXTURES_REQUIRED hand_lockup_formed)

# the netlist tracers through 72 cells in series
foreach(stage check refine)
  hand_test(hand_long_path_${stage}_two_trees two_trees ${two_trees_dir}/long_path.tcl LONG_PATH_STAGE=${stage})
  set_tests_properties(hand_long_path_${stage}_two_trees PROPERTIES FIXTURES_REQUIRED hand_two_trees_formed)
endforeach()

# inputs of the later rounds checked before the first edit: functional SDC, lockup Liberty, setup margin
foreach(variant func_sdc_syntax func_sdc_bad_value func_sdc_unknown_command lockup_liberty setup_margin
    setup_margin_small)
  hand_test(hand_refine_input_checks_${variant}_lockup lockup ${lockup_dir}/refine_input_checks.tcl
    INPUT_CHECK=${variant})
  set_tests_properties(hand_refine_input_checks_${variant}_lockup PROPERTIES
    FIXTURES_REQUIRED hand_lockup_formed TIMEOUT 300)
endforeach()

# a first-round cause that the later rounds cleared is dropped from the plan and report
hand_test(hand_refine_last_round_lockup lockup ${lockup_dir}/refine_last_round.tcl)
set_tests_properties(hand_refine_last_round_lockup PROPERTIES FIXTURES_REQUIRED hand_lockup_formed TIMEOUT 300)

# work folders under LADYSMITH_WORK, TMPDIR or /tmp, kept only on failure or under LADYSMITH_WORK
foreach(variant failed_check failed_form passed_check passed_form kept_work empty_work no_tmpdir)
  hand_test(hand_work_folders_${variant}_two_trees two_trees ${two_trees_dir}/work_folders.tcl
    WORK_VARIANT=${variant})
  # One at a time, because each looks for new folders in /tmp and no_tmpdir makes some there on purpose
  set_tests_properties(hand_work_folders_${variant}_two_trees PROPERTIES
    FIXTURES_REQUIRED hand_two_trees_formed RESOURCE_LOCK system_tmp)
endforeach()

# every hand test on the TMPDIR of the unit tests, once its setup test has emptied it
get_property(hand_tests DIRECTORY PROPERTY TESTS)
set_property(TEST ${hand_tests} APPEND PROPERTY ENVIRONMENT TMPDIR=${test_tmpdir})
set_property(TEST ${hand_tests} APPEND PROPERTY FIXTURES_REQUIRED test_tmpdir)
