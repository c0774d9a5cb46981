// A band's stage-1 result never arrives while the result before it still
// waits in hold2 behind a read of the band's state SRAM. This is the only
// state in which the write2 term of accept2 decides anything.
`define HELD_RESULT_CLEAR(bank, band) \
  !(bank.g_band[band].arrive2 & bank.g_band[band].hold2_pending & ~bank.g_band[band].write2)

// A band's stage-1 result never completes a stage-2 job while the band's
// previous stage-2 job still waits for its grant. With the lemma above,
// accept2 then never refuses a result and the bank never drops one.
`define QUEUED_JOB_CLEAR(bank, band) \
  !(bank.g_band[band].arrive2 & bank.g_band[band].parity2 & bank.job2_pending[band])
