diff --git a/model/dmu_model.py b/model/dmu_model.py
index 4cdd163..975b3b4 100644
--- a/model/dmu_model.py
+++ b/model/dmu_model.py
@@ -18,6 +18,7 @@ ADDR_LINES = 0x01
 ADDR_PLANE_LEVEL = 0x02
 ADDR_CURVE = 0x10
 ADDR_XTALK = 0x50
+ADDR_BLACK_LEVEL = 0x68
 
 
 def signed(value, bits):
@@ -44,6 +45,7 @@ class Config:
         self.plane_level = [0, 21, 42, 63]
         self.curve = [0] * 64
         self.xtalk = [[0] * 8 for _ in range(3)]
+        self.black_level = 0
 
     def write(self, address, value):
         # Any address without a register and any LINES value outside the
@@ -60,6 +62,8 @@ class Config:
         elif ADDR_XTALK <= address < ADDR_XTALK + 24:
             channel, band = divmod(address - ADDR_XTALK, 8)
             self.xtalk[channel][band] = value & 0xFFFF
+        elif address == ADDR_BLACK_LEVEL:
+            self.black_level = value & 0x3FF
 
     def copy(self):
         other = Config()
@@ -68,6 +72,7 @@ class Config:
         other.plane_level = list(self.plane_level)
         other.curve = list(self.curve)
         other.xtalk = [list(bands) for bands in self.xtalk]
+        other.black_level = self.black_level
         return other
 
 
@@ -142,7 +147,7 @@ def correction(config, rows, x, y, grays, channel):
 
 def correct_subpixel(config, rows, x, y, grays, channel):
     gray = grays[channel]
-    if not config.ctrl & 1:
+    if not config.ctrl & 1 or gray < config.black_level:
         return gray
     return add_clamp(gray, correction(config, rows, x, y, grays, channel))
 
@@ -238,7 +243,10 @@ def run_frame_array(config, rows, pixels):
     index = np.arange(count)
     grays = unpack_rgb_array(pixels)
     corrections = corrections_array(config, rows, index % WIDTH, index // WIDTH, grays)
-    return pack_rgb_array(np.clip(grays + corrections, 0, 1023))
+    corrected = np.clip(grays + corrections, 0, 1023)
+
+    # Subpixels below BLACK_LEVEL leave with their own gray level
+    return pack_rgb_array(np.where(grays < config.black_level, grays, corrected))
 
 
 # Packets
diff --git a/tests/test_model.py b/tests/test_model.py
index 69be2ce..474693c 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -290,6 +290,107 @@ def test_missing_row_is_an_error():
                       [0] * (16 * dmu.WIDTH))
 
 
+# Black-level guard
+
+def black_case(black_level=0):
+    # Plane 0 sits at gray 0 with CURVE[0] = 0 and band 0 without cross-talk,
+    # so codes 0 to 15 take plane 0 in full.
+    config = dmu.Config()
+    config.ctrl = 1
+    config.curve = [0] * 64
+    config.curve[1] = 128
+    config.xtalk[0][3] = 0x20E0
+    config.black_level = black_level
+    planes = [(40, 12, 8), (-60, 100, -20), (200, -8, 64), (-300, 400, 96)]
+    return config, uniform_rows(planes)
+
+
+def test_black_level_lifts_and_guards_code_0():
+    # Plane 0 offsets of 40, 12 and 8 quarter codes give 10, 3 and 2 codes.
+    config, rows = black_case()
+    black = dmu.pack_rgb(0, 0, 0)
+    assert dmu.correct_pixel(config, rows, 37, 90, black) == dmu.pack_rgb(10, 3, 2)
+    config.black_level = 1
+    assert dmu.correct_pixel(config, rows, 37, 90, black) == black
+    assert dmu.correct_pixel(config, rows, 37, 90, dmu.pack_rgb(1, 1, 1)) == dmu.pack_rgb(11, 4, 3)
+
+
+@pytest.mark.parametrize("black_level", [1, 2, 16, 300, 517, 1023])
+def test_black_level_each_channel_alone(black_level):
+    config, rows = black_case(black_level)
+    unguarded_config, _ = black_case(0)
+    for channel in range(3):
+        grays = [black_level] * 3
+        grays[channel] = black_level - 1
+        pixel = dmu.pack_rgb(*grays)
+        output = dmu.unpack_rgb(dmu.correct_pixel(config, rows, 5, 9, pixel))
+        unguarded = dmu.unpack_rgb(dmu.correct_pixel(unguarded_config, rows, 5, 9, pixel))
+        expected = list(unguarded)
+        expected[channel] = black_level - 1
+        assert list(output) == expected, (channel, output, unguarded)
+
+    # A gray level equal to BLACK_LEVEL is corrected.
+    at_level = dmu.pack_rgb(*[black_level] * 3)
+    assert (dmu.correct_pixel(config, rows, 5, 9, at_level)
+            == dmu.correct_pixel(unguarded_config, rows, 5, 9, at_level))
+
+
+def test_black_level_zero_and_disabled():
+    config, rows = black_case(0)
+    pixels = [dmu.pack_rgb(gray, (gray * 7) % 1024, (gray * 13) % 1024) for gray in range(1024)]
+    # At 0 every output is the corrected value, as without the guard.
+    expected = []
+    for index, pixel in enumerate(pixels):
+        grays = dmu.unpack_rgb(pixel)
+        x, y = index % dmu.WIDTH, index // dmu.WIDTH
+        expected.append(dmu.pack_rgb(*(
+            dmu.add_clamp(grays[channel], dmu.correction(config, rows, x, y, grays, channel))
+            for channel in range(3))))
+    assert dmu.run_frame(config, rows, pixels) == expected
+    for black_level in [0, 1, 1023]:
+        config.black_level = black_level
+        config.ctrl = 0
+        assert dmu.run_frame(config, rows, pixels) == pixels
+
+
+def test_black_level_register():
+    config = dmu.Config()
+    config.write(dmu.ADDR_BLACK_LEVEL, 0xFFFFFC05)
+    assert config.black_level == 5
+    for address in [0x67, 0x69, 0xE8]:
+        config.write(address, 0x3FF)
+    assert config.black_level == 5
+    config.write(0x50 + 23, 0x1234)
+    assert config.black_level == 5 and config.xtalk[2][7] == 0x1234
+    assert config.copy().black_level == 5
+    assert dmu.Config().black_level == 0
+
+
+def test_black_level_applies_at_frame_start():
+    # The frame takes a copy at its start; a packet inside the frame reaches the next copy only.
+    parser = dmu.StreamParser().feed_all(dmu.config_packet(0x00, [1]) + dmu.config_packet(0x68, [7]))
+    active = parser.config.copy()
+    parser.feed_all(dmu.config_packet(0x68, [0x200]))
+    assert active.black_level == 7
+    assert parser.config.copy().black_level == 0x200
+
+    # A packet that runs on past 0x68 writes it too.
+    values = [0] * 0x68 + [9, 0x3FF, 0x3FF]
+    parser = dmu.StreamParser().feed_all(dmu.config_packet(0x00, values))
+    assert parser.config.black_level == 9
+
+
+def test_black_level_array_matches_pixels():
+    config, rows = black_case(200)
+    rows = {row: list(words) for row, words in rows.items() if row < 4}
+    for index, word in enumerate(rows[1]):
+        rows[1][index] = word ^ (index * 0x0402_0100 & 0x3FFFFFFF)
+    pixels = [dmu.pack_rgb(index % 400, (index * 3) % 1024, (index * 199) % 260)
+              for index in range(16 * dmu.WIDTH)]
+    config.lines = 16
+    assert list(dmu.run_frame_array(config, rows, pixels)) == dmu.run_frame(config, rows, pixels)
+
+
 # Gray sweep at one node
 
 def sweep_config(xtalk=None):
@@ -353,6 +454,7 @@ def test_reset_values():
     assert config.plane_level == [0, 21, 42, 63]
     assert config.curve == [0] * 64
     assert config.xtalk == [[0] * 8] * 3
+    assert config.black_level == 0
 
 
 def test_register_writes():
@@ -381,7 +483,7 @@ def test_ignored_addresses():
     config = dmu.Config()
     before = config.copy()
     # Write 37 as well, because 0xFFFFFFFF leaves the top plane level at its reset value of 63.
-    for address in [0x02 + dmu.PLANES, 0x07, 0x08, 0x0F, 0x68, 0x7F, 0x80, 0xFF, 0x100]:
+    for address in [0x02 + dmu.PLANES, 0x07, 0x08, 0x0F, 0x69, 0x7F, 0x80, 0xE8, 0xFF, 0x100]:
         for value in [0xFFFFFFFF, 37]:
             config.write(address, value)
     assert vars(config) == vars(before)
