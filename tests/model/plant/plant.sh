#!/bin/sh
binary=$1
cases=$2
log_dir=$3
mkdir -p "$log_dir"
status=0

check() {
  plant=$1
  test_name=$2
  log="$log_dir/plant_$plant.log"
  if MODELTEST_PLANT=$plant "$binary" --cases "$cases" --filter "$test_name" > "$log" 2>&1; then
    echo "plant $plant: not caught by '$test_name'"
    status=1
  elif grep -q "^\[ FAIL \] $test_name" "$log"; then
    echo "plant $plant: caught by '$test_name'"
  else
    echo "plant $plant: '$test_name' did not run, see $log"
    status=1
  fi
}

check rdoq_bits "hand-worked case uniform_4x4_luma.case"
check rdoq_bits "random TUs agree with the reference reading"
check rdoq_bits "hand-worked case contexts_4x4_luma.case"
check rdoq_bits "hand-worked case contexts_4x4_chroma.case"
check empty_distortion "hand-worked case empty_4x4.case"
check rdoq_level "random TUs keep bins within the budget"
check rdoq_level "hand-worked case zeroed_subblock_16x4.case"
check rdoq_bins "random TUs keep bins within the budget"
check rdoq_bins "SBT zero-out budget"
check rdoq_bins "explicit-MTS 32x32"
check rdoq_bins "64-wide coded regions"
check rdoq_last "budget runs out with a movable last position"
check rdoq_last "budget kept and the last position moves"
check rdoq_last "hand-worked case luma_64x64.case"
check recount "L0 with q of 1 under a tight budget"
check chroma_sbt "SBT zero-out budget"
check chroma_sbt "header_valid follows the ranges"
check crc16 "CRC-16 and CRC-32 check values"
check table_bank "TABLE, IDLE and LINKCTL frame field positions"
check tu_field "TU frame field positions"
check result_bins "RESULT frame field positions"
check status_crc "STATUS words and training pattern"
check gap_abort "sequence gaps of 1, 512 and 513"
check gap_abort "header field flips drop the TU"
check gap_abort "host at zero credits recovers"
check gap_abort "sequence numbers wrap"
check gap_abort "headers with a good CRC but a bad length"
check table_fail "TABLE payload CRC error"
check transact_bits "results of both banks equal rdoq"
check header_abort "ABORT_HEADER for reserved bits"
check header_abort "coded sizes above 32 in the header"
check table_abort "lost TABLE frame"
check header_abort "invalid header fields give ABORT_HEADER"
check late_records "RX_FAULT in a header and in a payload"
check late_records "payload CRC error gives ABORT_LINK"
exit $status
