# Timing aimed at sign-off

# Have every later step time, repair and report as sign-off will; the
# setting is kept in the database.
set_signoff_aim
