// A band's stage-1 result never arrives while the result before it still
// waits in hold2 behind a read of the band's state SRAM. This is the only
// state in which the write2 term of accept2 decides anything.
`define HELD_RESULT_CLEAR(bank, band) \
  !(bank.g_band[band].arrive2 & bank.g_band[band].hold2_pending & ~bank.g_band[band].write2)
