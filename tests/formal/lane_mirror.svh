// The mutant bank's lanes follow the written bank's while their inputs
// agree. A lane takes coef only with tap_valid, so coef is compared only then.
`define MIRROR_LANES(written, mutant) \
  assume (mutant.acc_done_i == written.acc_done_i); \
  assume (mutant.acc_done_q == written.acc_done_q); \
  assume (mutant.acc_i == written.acc_i); \
  assume (mutant.acc_q == written.acc_q); \
  assert (mutant.pipe3_valid == written.pipe3_valid); \
  assert (mutant.pipe3_first == written.pipe3_first); \
  assert (mutant.pipe3_last == written.pipe3_last); \
  assert (mutant.pipe3_written == written.pipe3_written); \
  assert (mutant.lane_sample == written.lane_sample); \
  assert (!written.pipe3_valid || mutant.coef_tap == written.coef_tap);
