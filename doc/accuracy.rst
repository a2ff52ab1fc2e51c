Accuracy of the tile arithmetic
===============================

A tile turns a sinogram of 32 views into pixels through three decimation
passes and a four-view backprojection, all in 16-bit fixed point, exactly as
:doc:`interface` gives under "Pixel values". This page measures how far those
pixels lie from a plain floating-point backprojection of the same sinogram,
and splits the difference into the part that comes from the hierarchy itself
and the part that comes from fixed point.

Method
------

The test object is subimage 11 of ``tests/cases/``: five ellipses of
different densities (two of them negative), projected analytically onto the
48 bins at ``t = b - 23.5`` and at the exact angle of each level-0 view, then
scaled so that the largest sample is 28,000. The sinogram is not filtered, so
the image is a blurred picture of the ellipses. That is enough here, because
all three images below are made from the same sinogram.

We compute three images of 32x32 pixels:

.. list-table::
   :header-rows: 1

   * - image
     - how it is made
   * - direct
     - floating point, exact angles, each pixel the mean over the 32 views of
       linear interpolation at ``t = X cos + Y sin``
   * - hierarchical
     - floating point, exact angles, the tile's passes and backprojection
       with no rounding at all
   * - bit-exact
     - ``model/hbp.py``, the pixels that the tile must produce

The difference between hierarchical and direct is the error of the algorithm,
and the difference between bit-exact and hierarchical is the error of the
number formats. To see which rounding matters, the hierarchical image is also
computed with one rounding switched on at a time: the CORDIC's Q2.14 angles,
positions truncated to an 8-bit (or, for comparison, 6-bit) fraction, and the
floor of every interpolation step and LSB drop. With all of them switched on,
this floating-point rewrite matches the bit-exact model on every pixel, which
``model/test_hbp.py`` checks on 35 cases.

Errors are taken over the 1,024 pixels and given in LSB of the 16-bit pixel,
and as a percentage of the range (maximum minus minimum) of the direct image.

Results
-------

The figures come from ``python3 model/accuracy.py``. At the reset angles
(``ANGLE_START`` 0, ``ANGLE_STEP`` 0x0400, 32 views over a half turn) the
direct image spans 18,605 LSB:

.. list-table::
   :header-rows: 1

   * - error
     - image against reference
     - RMS (LSB)
     - max (LSB)
     - mean (LSB)
     - RMS / range
     - max / range
   * - total
     - bit-exact against direct
     - 170.4
     - 607.8
     - -19.7
     - 0.92%
     - 3.27%
   * - hierarchy
     - hierarchical against direct
     - 169.8
     - 603.0
     - -16.8
     - 0.91%
     - 3.24%
   * - fixed point
     - bit-exact against hierarchical
     - 8.7
     - 28.7
     - -2.9
     - 0.048%
     - 0.16%
   * - Q2.14 angles alone
     - against hierarchical
     - 0.10
     - 0.29
     - -0.06
     - 0.001%
     - 0.002%
   * - 8-bit fractions alone
     - against hierarchical
     - 8.3
     - 25.2
     - -0.3
     - 0.046%
     - 0.14%
   * - 6-bit fractions alone
     - against hierarchical
     - 34.0
     - 112.3
     - -1.3
     - 0.19%
     - 0.61%
   * - LSB drops alone
     - against hierarchical
     - 2.7
     - 4.0
     - -2.7
     - 0.015%
     - 0.022%

The same script also runs ``ANGLE_STEP`` 0x0200, which spreads the views over
87 degrees, a case with every view at 25.6 degrees (``ANGLE_START`` 0x1234,
``ANGLE_STEP`` 0), where a child view merges two parent views at the same
angle, and a clockwise run. That run starts at 267.5 degrees (``ANGLE_START``
0xBE39) and steps by -5.625 degrees (``ANGLE_STEP`` 0xFC00), and its mirror
takes the same 32 views counter-clockwise from ``ANGLE_START`` 0x4239:

.. list-table::
   :header-rows: 1

   * - run
     - image range (LSB)
     - hierarchy RMS / max (LSB)
     - fixed point RMS / max (LSB)
   * - START 0x0000, STEP 0x0400
     - 18,605
     - 169.8 / 603.0
     - 8.7 / 28.7
   * - START 0x0000, STEP 0x0200
     - 24,504
     - 150.9 / 714.3
     - 10.7 / 34.5
   * - START 0x1234, STEP 0x0000
     - 27,994
     - 382.4 / 1,699.7
     - 16.7 / 55.3
   * - START 0xBE39, STEP 0xFC00
     - 18,682
     - 176.5 / 673.8
     - 8.2 / 25.6
   * - START 0x4239, STEP 0x0400
     - 18,682
     - 176.5 / 673.8
     - 8.2 / 25.6

The clockwise run and its mirror agree in every figure. Their level views are
the same angles, and each pass merges the same pairs of views in the opposite
order, which leaves every sum unchanged, so the pixels are identical and only
the floating-point sums of the direct image differ (by about 1e-11 LSB).
``python3 model/accuracy.py --check`` fails when the clockwise run's total
error exceeds its mirror's by more than 0.01 points of the range. That margin
is far above the rounding, and far below the 51 points that a step taken as
unsigned costs, since it puts every view of levels 1 to 3 half a turn away.

Fixed point
-----------

The number formats add about 9 LSB RMS (0.05% of the range), a twentieth of
the error that the hierarchy makes on its own, so they can stay as they are.
Almost all of it comes from truncating positions to an 8-bit fraction, which
misplaces a sample by up to 1/256 bin and costs most where the projection is
steep. A 6-bit fraction would cost four times as much (34.0 LSB RMS), which
would start to show next to the hierarchy's error. A wider fraction would
lower an error that is already small, at the cost of a wider multiplier (now
17x8 bits) in every interpolator.

The Q2.14 angles are far below anything else (0.10 LSB RMS). A pass
multiplies ``cos`` and ``sin`` by ``W/4``, at most 8, so one LSB of an angle
moves a position by at most 2^-11 bin, an eighth of the fraction's step. The
CORDIC itself stays within 1.31 LSB of the exact cosine and sine over all
131,072 phases (``model/test_hbp.py``).

The LSB drops floor every result, so they add a bias rather than noise. Each
pass contributes about -0.75 LSB (two interpolation floors averaged, then the
halving) and the backprojection about -0.9 LSB, which predicts about -3 LSB.
The measurement gives -2.7 LSB, because many steps have a zero fraction or
equal neighbours. In exchange every buffer keeps 16-bit samples, and a pixel
cannot wrap: a sinogram held at +32,767 gives pixels of +32,767.

Hierarchy
---------

The error of the hierarchy itself is larger than we would like: 0.91% RMS and
3.2% at the worst pixel at the reset angles (0.62% and 2.9% with the views
over 87 degrees), and 1.4% RMS and 6.1% at worst when every view has the same
angle. Because merging two views at one angle
needs no angular approximation, that last run isolates the cause: each pass
samples the parent views again by linear interpolation, so a pixel sees four
interpolations in series instead of one. Each one blurs the projection a
little, most where it bends sharply, at the ellipse edges. With views at
different angles the fractions differ from view to view, and we think the
errors then partly average out, which would explain why the reset run shows
less, and why the narrower spread of 87 degrees shows less than the half
turn.

The usual remedy is to oversample the sinogram along the bins, which the
fixed format of 48 bins for 32 pixels does not allow. A filtered sinogram has
more high-frequency content than this phantom, so the relative error is
likely to be larger in real use. None of this comes from the number formats,
whose share the first table shows to be an order of magnitude smaller.

Running the checks
------------------

.. code-block:: sh

   python3 model/accuracy.py          # figures on this page, about 1 s
   python3 model/accuracy.py --check  # fails if the clockwise run is worse than its mirror
   python3 model/gen_cases.py         # rewrites tests/cases/
   python3 model/gen_cases.py --check # fails if tests/cases/ differs from the model
   python3 model/test_hbp.py          # self-checks of the model, about 17 s

``python3 model/gen_cases.py --dump SET SUBIMAGE`` prints the angle table,
every view of every level and the pixel beats of one case, which helps to
find the first diverging value when the RTL disagrees with the model.
