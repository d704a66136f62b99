# Runs the kit's fill generator in batch mode with the fill-to-fill distances
# of its interactive dialog.
#
# The kit's Metal step (sg13g2_filler_Metal.lym, run by filler.py) asks for
# the distance between its fill squares on Metal1 to Metal5 in a dialog when
# KLayout has a main window, and takes 1.5 um on Metal1 and Metal2 and 2.0 um
# on Metal3 to Metal5 without one. Those distances leave the block under the
# kit's density minima. This script stands in for the dialog's widgets, so
# that the generator, run unchanged from the installed kit, reads the
# distances given here as if typed into its fields. Its distance from drawn
# metal stays its own (0.42 um).
#
#   klayout -n sg13g2 -zz -r flow/fill_distances.rb \
#       -rd generator=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py \
#       -rd distances=0.45,0.45,0.45,0.45,0.45 \
#       -rd output_file=OUT.gds -rd no_activ -rd no_topmetal IN.gds
#
# The run fails if the generator shows no dialog, if the dialog's fields are
# not "M1 Distance" to "Mn Distance" for the n distances given, or if a
# distance is not a number of at least 0.42 um, which the generator would
# otherwise raise to 0.42 without a word.

module FillDistances
  # A widget that takes any call and does nothing
  class Widget
    def initialize(*_arguments); end

    def method_missing(_name, *_arguments, &_block)
      nil
    end

    def respond_to_missing?(_name, _private = false)
      true
    end
  end

  class LineEdit < Widget
    attr_reader :text

    def setText(value)
      @text = value
    end
  end

  class Signal
    def connect(*_arguments); end
  end

  class PushButton < Widget
    def clicked
      Signal.new
    end
  end

  class Item
    attr_reader :widget

    def initialize(widget)
      @widget = widget
    end
  end

  # A form of label and field rows: itemAt(2 * row + 1) is the row's field
  class FormLayout < Widget
    attr_reader :labels

    def initialize(dialog)
      @items = []
      @labels = []
      dialog.form = self
    end

    def addRow(label, field)
      @items << Item.new(Widget.new) << Item.new(field)
      @labels << label if field.is_a?(LineEdit)
    end

    def itemAt(index)
      @items[index]
    end

    def fields
      @items.each_slice(2).map { |pair| pair[1].widget }.select { |field| field.is_a?(LineEdit) }
    end
  end

  # The dialog: exec fills its fields with the distances and accepts
  class Dialog < Widget
    attr_accessor :form, :windowTitle

    def layout
      @form
    end

    def exec
      fields = @form ? @form.fields : []
      values = $distances.to_s.split(",").map(&:strip)
      if fields.empty? || values.size != fields.size
        raise "fill distances: the dialog '#{@windowTitle}' has #{fields.size} fields, #{values.size} distances given"
      end
      expected = (1..values.size).map { |layer| "M#{layer} Distance" }
      if @form.labels != expected
        raise "fill distances: the dialog's fields are #{@form.labels.inspect}, not #{expected.inspect}"
      end
      values.each do |value|
        number = Float(value, exception: false)
        raise "fill distances: #{value.inspect} is not a distance of at least 0.42 um" unless number && number >= 0.42
      end
      STDOUT.puts "fill distances: dialog '#{@windowTitle}', defaults #{fields.map(&:text).join(' ')}, " \
                  "given #{values.join(' ')}"
      fields.zip(values).each { |field, value| field.setText(value) }
      $fill_distances_asked = true
      1
    end
  end

  # The generator asks only when the application has a main window
  class ::RBA::Application
    def main_window
      FillDistances::Widget.new
    end
  end

  { QDialog: Dialog, QFormLayout: FormLayout, QLineEdit: LineEdit, QWidget: Widget,
    QHBoxLayout: Widget, QPushButton: PushButton }.each do |name, stand_in|
    ::RBA.send(:remove_const, name) if ::RBA.const_defined?(name)
    ::RBA.const_set(name, stand_in)
  end
end

raise "fill distances: give -rd generator=PATH" unless $generator && File.file?($generator)
raise "fill distances: give -rd distances=D1,D2,..." unless $distances
$fill_distances_asked = false
RBA::Macro.new($generator).run
raise "fill distances: the generator asked for no distances" unless $fill_distances_asked
