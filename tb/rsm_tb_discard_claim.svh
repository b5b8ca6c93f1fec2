// ============================================================================
// rsm_tb_discard_claim.svh  Placeholder until the case is written
// ============================================================================

  task automatic test_discard_claim();
    fail("test_discard_claim is not written yet");
  endtask
