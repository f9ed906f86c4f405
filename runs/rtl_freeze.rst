RTL freeze
==========

The RTL is frozen at commit ``8c986b2`` (four columns, 29,863 logic cells).
The first full sign-off run on it (R04) passed the bench, coverage, mutants,
gate-level simulation, equivalence, crossings and every timing check, and
none of its open items needs an RTL change. From here on an RTL change needs
a reason from a report, a review finding or a failing test, and coverage is
part of every CI run.
