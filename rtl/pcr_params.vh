// ============================================================================
// pcr_params.vh : build parameters shared by both levels
// ============================================================================

// Read-return queue depth of each bank, per reader
`define PCR_RRQ_DEPTH 6
