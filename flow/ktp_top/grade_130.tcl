# OUTLINE
# Release 2.0's strip height, which with the grade's engine gives release 2.0's die.
set fixed_strip_height 457.38
