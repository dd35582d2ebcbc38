Run 68: noise-free telecommand lock over many bit patterns (model)
==================================================================

Made before run 61, on the model of commit c25ff30 (``model/xpdr_model/tc_demod.py``, unchanged since), to
decide what the telecommand page's Performance section can state about noise-free lock. The runs use
``telecommand_q`` and ``TcDemod`` as ``model/tests/test_tc.py`` does and count, as the page's table does, the
bits decided before bit lock. The probe scripts were not kept; what they ran is below.

At the table's conditions (2000 LSB on ``bb_q``, subcarrier phase 1.1 rad, first bit 0.37 bit after the
first sample, +30 ppm, gains 0x2060 and 0x1060), without noise, 12 bit patterns per case
(``np.random.default_rng(seed + 100)``, seeds 1 to 12, 120 bits) at both subcarriers and 4000, 2000 and 500
bit/s: bit lock after 2 to 8 bits in all 72 runs, no error after lock. ``test_noise_free_lock`` now repeats
exactly these runs.

At 16 kHz and 2000 bit/s with 6,800 LSB and a subcarrier phase of 6.150 rad, without noise, 10,000 patterns
(``np.random.default_rng(seed)``, seeds 0 to 9,999, 80 bits), first bit 0.054 bit after the first sample
(took 50 s on 14 processes). Costas lock came at the first arm sample in the six patterns checked for it;
bit lock came after 0 to 53 bits (the most frequent slow counts below):

.. code-block:: text

   bits before bit lock   43  44  45  46  47  48  50  53
   patterns                7  13   5   6   5   2   3   1

The figure therefore depends on the bits sent, and the page names the pattern of its figure:
``test_slow_lock`` takes seed 1429, which locks after 46 bits at 0.054 bit and after 34 bits when the first
bit starts 0.946 bit after the first sample. In a first pass over 300 seeds, 135 locked at the first
decided bit, where the first bit's sign change counts as a transition.
