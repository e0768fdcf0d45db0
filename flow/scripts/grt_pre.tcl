# The floorplan's SETUP_SLACK_MARGIN holds its own setup repair off. The
# repair after global routing works against routed wires and is wanted.
set ::env(SETUP_SLACK_MARGIN) 0
