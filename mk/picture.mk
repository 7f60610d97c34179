# README PICTURES
# runs/layout.png (A0) and runs/layout_1150.png (the speed grade) are generated from the final stage's
# picture of their level: 640 pixels wide, 32 colours.
README_PICTURE := runs/layout$(patsubst $(DESIGN)%,%,$(LEVEL)).png

.PHONY: readme-picture
readme-picture: $(BUILD)/final/layout.png
	convert $< -resize 640x -colors 32 $(README_PICTURE)
