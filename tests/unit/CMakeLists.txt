find_program(TCLSH_EXECUTABLE NAMES tclsh8.6 tclsh REQUIRED)

set(unit_tests
  balance
  order
  hop_model
  latch
  window
  refine
  format
  scandef
  check
  determinism
  report
  budget
  second_round
  cross_clock
  later_rounds
  port_margin
  latch_stage
  cell_limit
  port_fallback
  plan_message
  latch_figures
  port_cross
  cross_fallback
)

# One TMPDIR in the build folder for every test, emptied by a setup test at the start of each run. A command that
# fails keeps its work folder there, so the failing-input cases leave nothing in /tmp.
set(test_tmpdir ${CMAKE_BINARY_DIR}/tmp)
add_test(NAME test_tmpdir COMMAND sh -c "rm -rf \"$1\" && mkdir -p \"$1\"" sh ${test_tmpdir})
set_tests_properties(test_tmpdir PROPERTIES FIXTURES_SETUP test_tmpdir LABELS "unit;hand")

foreach(name IN LISTS unit_tests)
  add_test(NAME unit_${name}
    COMMAND ${TCLSH_EXECUTABLE} ${CMAKE_CURRENT_SOURCE_DIR}/${name}.test
            $<TARGET_FILE:scan_plan> ${CMAKE_CURRENT_BINARY_DIR}/${name})
  set_tests_properties(unit_${name} PROPERTIES
    LABELS unit
    TIMEOUT 120
    ENVIRONMENT TMPDIR=${test_tmpdir}
    FIXTURES_REQUIRED test_tmpdir)
endforeach()

# hand cases in openroad
if(EXISTS ${CMAKE_CURRENT_SOURCE_DIR}/../cases/hand/CMakeLists.txt)
  add_subdirectory(${CMAKE_CURRENT_SOURCE_DIR}/../cases/hand ${CMAKE_BINARY_DIR}/tests/cases/hand)
endif()
