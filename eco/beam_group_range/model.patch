# ============================================================================
# model.patch : BEAM_GROUP as a 4-bit field in the model
# ============================================================================

--- a/model/bpe_model.py
+++ b/model/bpe_model.py
@@ -28,7 +28,7 @@
 ID_MAGIC        = 0x5B9E
 
 FIELD_WIDTHS = {
-    "beam_group":     3,
+    "beam_group":     4,
     "n_id":           16,
     "n_scid":         1,
     "crb_offset":     12,
--- a/model/tests/test_model.py
+++ b/model/tests/test_model.py
@@ -512,13 +512,19 @@
 
 @pytest.mark.parametrize("beams", range(4, 9))
 def test_legal_groups_follow_beams(beams):
-    legal = [group for group in range(8) if not Config(beam_group=group).apply_errors(beams)]
+    legal = [group for group in range(16) if not Config(beam_group=group).apply_errors(beams)]
     assert legal == list(range(32 // beams))
 
 
-def test_group_eight_does_not_fit():
-    with pytest.raises(ValueError):
-        Instance(beams=4).apply(Config(enable=True, beam_group=8))
+@pytest.mark.parametrize("group", (8, 15))
+def test_group_beyond_the_stream_is_refused(group):
+    with pytest.raises(ValueError, match="beyond beam 31"):
+        Instance(beams=4).apply(Config(enable=True, beam_group=group))
+
+
+def test_group_sixteen_does_not_fit():
+    assert Config(beam_group=15).field_errors() == []
+    assert Config(beam_group=16).field_errors() == ["beam_group 16 does not fit 4 bits"]
 
 
 @pytest.mark.parametrize("group", (0, 4, 7))
