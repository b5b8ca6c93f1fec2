// ============================================================================
// rsm_tb_slide_long.svh  Placeholder until the case is written
// ============================================================================

  task automatic test_slide_long();
    fail("test_slide_long is not written yet");
  endtask
