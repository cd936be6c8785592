cmake_minimum_required(VERSION 3.16)
project(ladysmith LANGUAGES CXX)

if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release CACHE STRING "Build type" FORCE)
endif()

enable_testing()
add_subdirectory(src)

if(EXISTS ${CMAKE_SOURCE_DIR}/tests/unit/CMakeLists.txt)
  add_subdirectory(tests/unit)
endif()
