Runs
====

``runs.csv`` lists every layout run that decided something, with the stage it
reached and its figures. Slack is at the SS corner in functional mode, with
5% derates and the specification's uncertainty. Until the clock tree is built,
slack rests on ideal clocks and placement parasitics, and hold is only
indicative. Each run with a record has a file of its name here.
