# The stock floorplan and post-placement repair steps size cells without the platform's bars, so the
# bars are set again ahead of them.
set_dont_use $::env(DONT_USE_CELLS)
