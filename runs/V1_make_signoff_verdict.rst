V1: the verdict of make signoff on T12's build
==============================================

``make signoff`` now classifies each stage. A flow stage passes on exit 0.
A sign-off stage takes the command's own verdict (SIGNOFF PASS, OPEN or
FAIL). An own check that fails is OPEN when a row of ``signoff/pending``
carries its name as the key, and the row is printed under it; otherwise it
fails. A row whose check passed, or that names no stage of the run, fails
the run, since it must be removed. The run ends in ``make_signoff: PASS``,
``make_signoff: OPEN`` with the open keys, or ``make_signoff: FAIL`` with the
failed ones. ``scripts/signoff_verdict.py`` does the classifying from the
stages' results in ``build/make_signoff/results.tsv``. ``make ir-hotspots``
now fails on any hot spot, and ``make check-aspect`` judges the top's
outline against the rule that doc/plan.rst states once (2.5:1 within 0.1,
long side south).

The run
-------

``scripts/make_signoff.sh`` of commit b3b8d6c ran on release 1.0's build
(run R1, T12 rebuilt byte for byte), in a checkout of 2869a52 with b3b8d6c's
scripts and pending list on top, so that every flow stage was up to date.
It took 60 minutes at 10 threads for the partition and 8 for the top::

    signoff_imc_lane             PASS    23 min  SIGNOFF PASS
    signoff_warthog_imc          PASS    15 min  SIGNOFF PASS
    ...
    ir_hotspots                  OPEN     0 min  exit 2
        pending: ir_hotspots           by the rule of doc/plan.rst (Power) four hot spots ...
    top_aspect                   OPEN     0 min  exit 2
        pending: top_aspect            outline 4675.68 x 1728.72 um, 2.70:1 against about 2.5:1 ...
    ...
    antenna_strict               PASS    22 min
    make_signoff: OPEN (ir_hotspots top_aspect)

Every other stage passed. ``make ir-hotspots`` found T12's four VDD spots on
the top's own map (0.31 mV over the threshold) and ``make check-aspect``
2.70:1 (0.20 from 2.5:1).

The same results judged against a copy of the pending list without the
``top_aspect`` row end in FAIL, exit 1::

    top_aspect                   FAIL     0 min  exit 2
    make_signoff: FAIL (top_aspect)

That second verdict is ``scripts/signoff_verdict.py`` run again on the
first run's results with the copied list. The stages were not run a second
time.
