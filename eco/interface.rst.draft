.. Release 1.1 text for "Foreign-chirp detector" in the interface note. It replaces the last item of
.. the list there, and the paragraph follows the list.

- The measurement of the chirp is its widest plateau, if it exists and the chirp's new learning bit is
  0. A wide chirp sets the bit, so it is never a measurement, and a narrower plateau is no measurement
  while the bit stays set. Such a plateau flags no sub-band and is a mask band of its own pixel, as
  any widest plateau is, but the chirp's track is updated as in a pixel without a measurement.

Releases 1.0 and 1.0.1 took the widest plateau as the measurement whenever the chirp was not wide,
whatever its learning bit.
