# Hosta-TRA build settings

DESIGN_JSON := design.json
