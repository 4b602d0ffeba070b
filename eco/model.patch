# ---------------------------------------------------------------
# model.patch  Peak-suppression rule of the reference model
# ---------------------------------------------------------------

--- a/model/crabeater_model.py
+++ b/model/crabeater_model.py
@@ -174,18 +174,26 @@
 
 
 def rank_lags(energy, peak_suppress=False):
-    """Three lags of each user in falling energy, smaller lag first on a tie."""
+    """Three lags of each user in falling energy, smaller lag first on a tie.
+
+    With peak suppression the lags are taken in rising order, as the
+    correlator delivers them. A lag whose lower neighbour is kept competes
+    with it: the stronger stays (the lower lag on equal energy) and the other
+    leaves the list for good. A slot left empty repeats the lag of rank 0.
+    """
     lags = np.zeros((2, RANKS), dtype=np.int64)
     for user in range(2):
-        order = sorted(range(LAG_COUNT), key=lambda lag: (-int(energy[user][lag]), lag))
         kept = []
-        for lag in order:
-            if peak_suppress and any(abs(lag - other) <= 1 for other in kept):
-                continue
+        for lag in range(LAG_COUNT):
+            value = int(energy[user][lag])
+            if peak_suppress and lag - 1 in kept:
+                if value <= int(energy[user][lag - 1]):
+                    continue
+                kept.remove(lag - 1)
             kept.append(lag)
-            if len(kept) == RANKS:
-                break
-        lags[user] = kept
+            kept.sort(key=lambda other: (-int(energy[user][other]), other))
+            del kept[RANKS:]
+        lags[user] = kept + [kept[0]] * (RANKS - len(kept))
     return lags
 
 
@@ -668,13 +676,13 @@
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
