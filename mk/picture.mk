# README PICTURE
# runs/layout.png is generated from the final stage's picture: 640 pixels wide, 32 colours.
.PHONY: readme-picture
readme-picture: $(BUILD)/final/layout.png
	convert $< -resize 640x -colors 32 runs/layout.png
