accuracy-3.1: reported states and d against a textbook filter over 150 frames
=============================================================================

The interface specification states the accuracy of the reported states and d against a textbook Kalman filter in double precision.
The test cases hold the reference model to 1e-4 of that filter, but follow no track beyond four frames.
This run follows tracks for 150 frames.

What was run
------------

``python3 tests/cases/accuracy.py`` at the commit that adds it, with its defaults: for each of the seeds 1 to 4, 128 tracks of the test cases' targets (constant acceleration, measurement noise of each class, classes 0 to 3, dt = 0.05 s), initialized in frame 1 and updated in each of the next 149 frames, without clutter or drops.
The script runs the reference model, which computes as the engines do and gives the reports and innovations that the locked bench expects, and compares them with the test cases' textbook filter in double precision over the first 4, 10, 50 and 150 frames, with the test cases' measure: a state's difference over the larger of its value, its standard deviation and 1e-3, and d's difference over the larger of d and 1e-3.
It also evaluates the same textbook equations with every operation rounded to FP32 and compares that with the double-precision filter in the same way.
No bench or layout ran; the model is the bench's reference for every report and innovation.

Results
-------

The table is the script's output, rearranged.

.. list-table:: Largest difference from the double-precision filter
   :header-rows: 1

   * - seed
     - frames
     - model, states
     - model, d
     - FP32 textbook, states
     - FP32 textbook, d
   * - 1
     - 4 / 10 / 50 / 150
     - 3.51e-05 / 7.84e-05 / 2.41e-04 / 2.74e-04
     - 1.80e-04 / 1.80e-04 / 7.22e-04 / 1.61e-03
     - 3.53e-05 / 7.87e-05 / 1.96e-04 / 2.76e-04
     - 1.80e-04 / 1.80e-04 / 7.22e-04 / 1.61e-03
   * - 2
     - 4 / 10 / 50 / 150
     - 3.63e-05 / 6.64e-05 / 2.32e-04 / 4.32e-04
     - 3.34e-05 / 1.38e-04 / 1.11e-03 / 1.72e-03
     - 3.67e-05 / 6.70e-05 / 2.32e-04 / 3.01e-04
     - 3.34e-05 / 1.38e-04 / 6.95e-04 / 1.72e-03
   * - 3
     - 4 / 10 / 50 / 150
     - 3.78e-05 / 5.41e-05 / 1.89e-04 / 2.59e-04
     - 4.03e-05 / 3.41e-04 / 1.04e-03 / 1.58e-03
     - 3.79e-05 / 5.32e-05 / 1.87e-04 / 3.56e-04
     - 4.03e-05 / 3.41e-04 / 1.04e-03 / 1.58e-03
   * - 4
     - 4 / 10 / 50 / 150
     - 2.73e-05 / 5.80e-05 / 2.56e-04 / 3.55e-04
     - 3.99e-05 / 1.72e-04 / 6.01e-04 / 3.93e-03
     - 2.75e-05 / 5.93e-05 / 2.55e-04 / 3.67e-04
     - 3.98e-05 / 1.72e-04 / 7.94e-04 / 2.87e-03

Over 150 frames of 512 tracks the model's largest differences are 4.3e-4 for a state and 3.9e-3 for d, and the FP32 evaluation of the textbook equations differs from the double-precision filter by as much (3.7e-4 and 2.9e-3), so the differences come from FP32 arithmetic and grow with the track's length.
In the first four frames the model's largest differences are 3.8e-5 for a state and 1.8e-4 for d.

Not run
-------

Tracks longer than 150 frames, tracks with clutter, coasting or drops, and other dt, classes or target ranges were not measured.
