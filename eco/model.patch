--- a/model/d2drx_model/eyescan.py
+++ b/model/d2drx_model/eyescan.py
@@ -9,7 +9,7 @@
 BIN_MAX        = (1 << 32) - 1
 WORDS_PER_ROW  = PHASES // 2
 RAM_WORDS      = 128
-DEFAULT_MARGIN = 8
+DEFAULT_MARGIN = 10          # release 1.0: 8
 
 
 # ----------------------------------------------------------------------------
--- a/model/d2drx_model/mgmt.py
+++ b/model/d2drx_model/mgmt.py
@@ -37,7 +37,7 @@
 ADDR_LOCK        = 0x0014
 ADDR_EYE         = 0x0100
 
-BLOCK_ID = 0xD2D0_0100
+BLOCK_ID = 0xD2D0_0101        # release 1.0: 0xD2D0_0100
 
 CTRL_TRAIN   = 1 << 0
 CTRL_MAP_ACK = 1 << 1
@@ -47,7 +47,7 @@
 RW_REGISTERS = {
     "CONFIG":      (ADDR_CONFIG,      0x0000_00F0, 0x0000_00F1),
     "SCAN_TIMING": (ADDR_SCAN_TIMING, 0x0000_4018, 0x00FF_FFFF),
-    "MARGIN":      (ADDR_MARGIN,      0x0000_0008, 0x0000_003F),
+    "MARGIN":      (ADDR_MARGIN,      0x0000_000A, 0x0000_003F),   # release 1.0: 8
     "TARGET":      (ADDR_TARGET,      0x0000_0001, 0x0000_000F),
     "LOOP":        (ADDR_LOOP,        0x0004_0084, 0x00FF_FFFF),
 }
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -159,8 +159,8 @@
         ("run clipped at phase 0", [closed] * 2 + [open_row(0, 10)] + [closed] * 13),
         ("run clipped at phase 31", [closed] * 15 + [open_row(22, 10)]),
         ("run of 31 phases", [open_row(1, 31)] + [closed] * 15),
-        ("width 7, below the margin", [closed] * 8 + [open_row(13, 7)] + [closed] * 7),
-        ("width 8, at the margin", [closed] * 8 + [open_row(13, 8)] + [closed] * 7),
+        ("width 9, below the margin", [closed] * 8 + [open_row(13, 9)] + [closed] * 7),
+        ("width 10, at the margin", [closed] * 8 + [open_row(13, 10)] + [closed] * 7),
         ("odd start and end phases", [closed] * 4 + [open_row(3, 17)] + [closed] * 11),
         ("single zero bin", [closed] * 12 + [open_row(17, 1)] + [closed] * 3),
     ]
--- a/tests/model/test_mgmt.py
+++ b/tests/model/test_mgmt.py
@@ -52,7 +52,7 @@
 def test_reset_values():
     response = read(BlockState(), ADDR_ID, length=8)
     assert status(response) == 0
-    assert response[1:] == [0xD2D0_0100, 0, 0xF0, 0, 0x4018, 8, 1, 0x4_0084]
+    assert response[1:] == [0xD2D0_0101, 0, 0xF0, 0, 0x4018, 10, 1, 0x4_0084]
 
 
 def test_retire_lock_and_eye_reset_to_zero():
@@ -115,9 +115,9 @@
 
 def test_multi_word_write_stops_at_rejected_word():
     state = BlockState()
-    response = write(state, ADDR_MARGIN, [10, 2, 0x55, 7])
+    response = write(state, ADDR_MARGIN, [12, 2, 0x55, 7])
     assert status(response) == 3
-    assert read(state, ADDR_MARGIN, length=3)[1:] == [10, 2, 0x55]
+    assert read(state, ADDR_MARGIN, length=3)[1:] == [12, 2, 0x55]
 
 
 def test_bad_op_rejected():
@@ -130,7 +130,7 @@
     state = BlockState()
     words = [encode_request(OP_WRITE, 1, 2, ADDR_MARGIN), *values]
     assert status(serve(words, state)) == 2
-    assert read(state, ADDR_MARGIN)[1] == 8
+    assert read(state, ADDR_MARGIN)[1] == 10
 
 
 def test_read_with_data_words_is_bad_length():
@@ -196,7 +196,7 @@
     state = BlockState()
     response, new_state = respond_to([encode_request(OP_WRITE, 0, 1, ADDR_MARGIN), 12], state)
     assert status(response) == 0
-    assert state.registers["MARGIN"] == 8
+    assert state.registers["MARGIN"] == 10
     assert new_state.registers["MARGIN"] == 12
 
 
