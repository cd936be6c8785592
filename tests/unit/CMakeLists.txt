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
)

foreach(name IN LISTS unit_tests)
  add_test(NAME unit_${name}
    COMMAND ${TCLSH_EXECUTABLE} ${CMAKE_CURRENT_SOURCE_DIR}/${name}.test
            $<TARGET_FILE:scan_plan> ${CMAKE_CURRENT_BINARY_DIR}/${name})
  set_tests_properties(unit_${name} PROPERTIES LABELS unit TIMEOUT 120)
endforeach()

# hand cases in openroad
if(EXISTS ${CMAKE_CURRENT_SOURCE_DIR}/../cases/hand/CMakeLists.txt)
  add_subdirectory(${CMAKE_CURRENT_SOURCE_DIR}/../cases/hand ${CMAKE_BINARY_DIR}/tests/cases/hand)
endif()
