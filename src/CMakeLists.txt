set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
set(CMAKE_CXX_EXTENSIONS OFF)
# -O2 only: gcc 12 miscompiles some hosts under -march=native, so no machine flags are added
set(CMAKE_CXX_FLAGS_RELEASE "-O2")

find_path(TCL_INCLUDE_DIR tcl.h PATHS /usr/include/tcl8.6 REQUIRED)
find_library(TCL_STUB_LIBRARY NAMES tclstub8.6 tclstub REQUIRED)

add_library(ladysmith_core STATIC
  checks.cpp
  commands.cpp
  form.cpp
  geometry.cpp
  match.cpp
  order.cpp
  plan_io.cpp
  problem_io.cpp
  refine.cpp
  report.cpp
  scandef.cpp
  table_file.cpp
  timing.cpp
)
target_include_directories(ladysmith_core PUBLIC ${CMAKE_CURRENT_SOURCE_DIR})
target_compile_options(ladysmith_core PRIVATE -Wall -Wextra)
set_target_properties(ladysmith_core PROPERTIES
  POSITION_INDEPENDENT_CODE ON
  CXX_VISIBILITY_PRESET hidden
  VISIBILITY_INLINES_HIDDEN ON)

add_executable(scan_plan scan_plan.cpp)
target_link_libraries(scan_plan PRIVATE ladysmith_core)
target_compile_options(scan_plan PRIVATE -Wall -Wextra)

# Tcl extension, loaded into openroad with `load libladysmith.so Ladysmith`
add_library(ladysmith SHARED tcl_extension.cpp)
target_include_directories(ladysmith PRIVATE ${TCL_INCLUDE_DIR})
target_compile_definitions(ladysmith PRIVATE USE_TCL_STUBS)
target_compile_options(ladysmith PRIVATE -Wall -Wextra)
target_link_libraries(ladysmith PRIVATE ladysmith_core ${TCL_STUB_LIBRARY})
target_link_options(ladysmith PRIVATE -Wl,--exclude-libs,ALL -Wl,--no-undefined)
set_target_properties(ladysmith PROPERTIES
  CXX_VISIBILITY_PRESET hidden
  VISIBILITY_INLINES_HIDDEN ON)

add_executable(generate_scan_problem generate_scan_problem.cpp)
target_link_libraries(generate_scan_problem PRIVATE ladysmith_core)
target_compile_options(generate_scan_problem PRIVATE -Wall -Wextra)
