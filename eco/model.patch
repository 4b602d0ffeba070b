# ---------------------------------------------------------------
# model.patch  CTRL bit 4 honoured by the reference model
# ---------------------------------------------------------------

--- a/model/crabeater_model.py
+++ b/model/crabeater_model.py
@@ -668,13 +668,13 @@
 # ---------------------------------------------------------------
 
 def detect_burst(samples, tag, trains=TRAIN_RESET, gram=None, ctrl=CTRL_ENABLE, sequence=0,
-                 peak_suppress_revision=False, stats=None):
+                 stats=None):
     """Run one burst through the whole chain and return every intermediate value."""
     if gram is None:
         gram = gram_inverse_table(trains)
     _, _, pair = tag_fields(tag)
     train = trains[pair]
-    peak_suppress = peak_suppress_revision and bool(ctrl & CTRL_PEAK_SUPPRESS)
+    peak_suppress = bool(ctrl & CTRL_PEAK_SUPPRESS)
     offset = ctrl_offset(ctrl)
 
     y = derotate(samples)
