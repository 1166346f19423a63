# TOP LAYOUT SETTINGS
# Tool settings that the top's floorplan hook sources once; they travel in the database.
export TOP_TOOL_TCL = $(PROJECT)/tools/top_layout.tcl
