// ============================================================================
// rsm_tb_slide_end.svh  Placeholder until the case is written
// ============================================================================

  task automatic test_slide_end();
    fail("test_slide_end is not written yet");
  endtask
