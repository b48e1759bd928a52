ECO extraction against sign-off's
=================================

The ECO stage first extracted the routed partition with the platform's
pattern rules and read one SPEF for both corners. Sign-off extracts each
corner with the kit's own RC rules instead, maximum at the slow corner and
minimum at the fast one. We moved the ECO and the views for the top to the
kit's rules, corner by corner, and compared the ECO's reading with sign-off's
SPEF files read into the same session.

=====================================  ==============  ===============
Parasitics, same session and SDC       Setup WNS (ns)  Worst hold (ns)
=====================================  ==============  ===============
platform pattern rules, one SPEF       0.446           0.083
kit rules, extracted by the ECO        0.362           0.082
sign-off's SPEF files                  0.485           0.082
=====================================  ==============  ===============

The ECO's extraction carries 110.7 pF of wire capacitance at the slow
corner against sign-off's 99.0 pF, from the same rules file, so the ECO
judges setup about 0.12 ns more harshly than sign-off. Setting the kit's via
resistances before extraction, as sign-off does, changed nothing. We kept
the harsher reading, since it can only make the ECO repair a path that
sign-off would pass, and hold agrees to the picosecond.

The routed database and its DEF stayed byte for byte the same, because the
ECO found nothing to repair under either reading.
