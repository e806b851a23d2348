cmake_minimum_required(VERSION 3.16)
project(sangay_model CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
set(CMAKE_CXX_EXTENSIONS OFF)
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()
# -O2 on purpose, and never -march=native
set(CMAKE_CXX_FLAGS_RELEASE "-O2")

add_library(sangay STATIC
  src/link.cpp
  src/rdoq.cpp
  src/transact.cpp
  src/stream.cpp
  src/gen.cpp)
target_include_directories(sangay PUBLIC ${CMAKE_CURRENT_SOURCE_DIR}/include)
target_compile_options(sangay PRIVATE -Wall -Wextra -Wshadow)

foreach(tool sangay_model sangay_gen sangay_selfcheck)
  add_executable(${tool} tools/${tool}.cpp)
  target_link_libraries(${tool} PRIVATE sangay)
  target_compile_options(${tool} PRIVATE -Wall -Wextra -Wshadow)
endforeach()
