# Small stand-in repository for the planted-fault scripts' own test
cmake_minimum_required(VERSION 3.16)
project(fault_demo LANGUAGES CXX)
enable_testing()

add_executable(window_test src/window.cpp)
add_test(NAME unit_window COMMAND window_test)
set_tests_properties(unit_window PROPERTIES LABELS unit)

# a test that fails on the clean tree, which must not count as catching anything
add_test(NAME unit_known_miss COMMAND ${CMAKE_COMMAND} -E false)
set_tests_properties(unit_known_miss PROPERTIES LABELS unit)

find_program(TCLSH tclsh REQUIRED)
add_test(NAME hand_layer_two_trees COMMAND ${TCLSH} ${CMAKE_SOURCE_DIR}/tcl/balance.tcl)
set_tests_properties(hand_layer_two_trees PROPERTIES LABELS hand)
add_test(NAME hand_constraints_demo
  COMMAND ${TCLSH} ${CMAKE_SOURCE_DIR}/tests/cases/hand/demo/check.tcl ${CMAKE_SOURCE_DIR}/tests/cases/hand/demo/shift.sdc)
set_tests_properties(hand_constraints_demo PROPERTIES LABELS hand)
