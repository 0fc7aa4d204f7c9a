DRC beyond the sample: two further draws at each level
=======================================================

The sign-off's DRC runs its deck on a drawn sample of windows. On release 1.0.1's layouts (the
clean clone of 76a3e4d), each level ran it twice more with other draws, one level and seed at a
time, five cores each::

    signoff run signoff/LEVEL.toml --only drc --seed 1 -j 5 --out .../LEVEL-seed1
    signoff run signoff/LEVEL.toml --only drc --seed 2 -j 5 --out .../LEVEL-seed2

``tools/drc/drc_windows.py`` read each run's window files and ``report.json``. It names a window by
the centre of its layers' extents (``runs/drc-windows/LEVEL.txt`` lists every centre of every draw).
File sizes of the window clips confirm the overlap it finds between draws (115 clips of the top's
release draw and its first further draw are the same size, against 117 shared centres).

=========  ======  =======  =======  ==========  =========  ======================  ==============
Level      Draw    Windows  New      Violations  Run (s)    Stock markers, not      Distinct
                   judged                                   judged                  windows so far
=========  ======  =======  =======  ==========  =========  ======================  ==============
slice      release 36 of 150 36      0           (release)  16,295                  36
slice      seed 1  36       26       0           314        16,295                  62
slice      seed 2  36       22       0           278        16,117                  84
top        release 190 of   190      0           (release)  129,198                 190
                   946
top        seed 1  190      73       0           2,008      130,896                 263
top        seed 2  190      59       0           2,043      134,245                 322
narrow     release 172 of   172      0           (release)  117,221                 172
                   858
narrow     seed 1  172      69       0           2,058      119,195                 241
narrow     seed 2  172      51       0           1,779      120,428                 292
=========  ======  =======  =======  ==========  =========  ======================  ==============

Every draw passed with no violation in the rules the deck judges. Together the three draws judged
84 of the slice's 150 windows (56%), 322 of the top's 946 (34%) and 292 of the narrow outline's
858 (34%). The draws favour the dense windows: most of the top's lie in the east region and the
row channel, so the slices' abstracts and the strip are judged less often. The stock markers, in
rules that the platform's own cells break, are not judged; their count grows with the windows
drawn. These runs were on release 1.0.1's layouts; release 1.1's layouts are judged by the
sign-off's own draw in the release 1.1 run.
