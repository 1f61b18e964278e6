Run 59: negative tones over the whole band
==========================================

The reference model's selfcheck measures the bypass at four negative tones.
This run measured the same quantity over the band that the selfcheck's row
named. Model at e9599d3, no RTL or layout run.

Measure: one channel in bypass through ``selfcheck.bypass`` (the call that the
selfcheck makes, with the model's output delay), a complex tone of 8,000 LSB,
600 slots, output power over slots 100 to 499 against 8,000^2. 1,201 tones
evenly spaced from -7 fs/16 to -fs/16, both ends included:

.. code-block:: text

   cd model && python3 -c '
   import math, selfcheck as sc
   def level(f):
       x = sc.tone(f, sc.TONE_AMPLITUDE, 600)
       out, _ = sc.bypass(x, sc.model.DELAY)
       p = sum(out[n][0]**2 + out[n][1]**2 for n in range(100, 500)) / 400
       return 10 * math.log10(max(p, 1e-3) / sc.TONE_AMPLITUDE**2)
   r = sorted((level(-7/16 + i * (6/16) / 1200), -7/16 + i * (6/16) / 1200) for i in range(1201))
   print(sum(l > -60 for l, f in r), r[-3:])'

Result (31 s): 96 of the 1,201 tones lie above -60 dB. The worst is
-57.5 dB at -0.0978 fs; near -0.400 fs the level reaches -57.6 dB. The
selfcheck's four tones give -65.1 dB (-0.0625 fs), -71.6 dB (-0.17 fs),
-73.4 dB (-0.3125 fs) and -64.9 dB (-0.4375 fs), so its -64.9 dB holds at
those points only. The leak follows the prototype's alias terms, whose worst
is -53.2 dB; the prototype was not refitted.
